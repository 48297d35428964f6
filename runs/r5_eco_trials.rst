.. ----------------------------------------------------------------------
.. r5_eco_trials.rst
.. ECO route trials on run r5's routed block
.. ----------------------------------------------------------------------

=========================================
ECO Route Trials on Run r5's Routed Block
=========================================

1. Aim
======

The one open sign-off item of run r5 is the slew of ``net15442`` at FF:
322.9 ps against 320 on seven of its 63 loads, in both modes. The trials
below tried to mend it in the ECO stage, on run r5's routed block
(``build/r4/pnr/8_route.odb``, stages of commit 8efb743), by splitting the
net with a buffer and routing the changed nets again. None of them ended,
and the stage keeps the swaps only by default (commit 536f61e). No new
block was built, so these trials are no run of their own: the figures of
run r5 stand.

2. The net, and a swap
======================

``net15442`` is driven by ``place15442``, a ``BUFx10`` LVT cell at (43, 55) um,
and has 63 loads (AO, AOI and OA gates) between x = 8 and 41 um, y = 51 and
68 um: 33.9 to 46.3 fF of pins and 18.5 fF of wire. The far loads see
322.9 ps at FF where the driver's output has 65 ps, so the wire's
resistance and the pins behind it make the slew.

The sign-off command's FF parasitics and libraries were loaded in OpenROAD
with the final database, and the driver was swapped in the session to
``BUFx10`` SLVT. The worst load then read 321.1 ps, and five pins were still
over 320 (up to 1.1 ps). An RVT load has the smallest input capacitance
of the three flavours (``AO21x1`` A1: 0.62 fF RVT, 0.65 LVT, 0.68 SLVT),
and all but one of the loads are RVT already. No swap mends the net.

3. Repair
=========

With slew and capacitance repair in the ECO stage (commits b805add and
536f61e with ``ECO_ELECTRICAL=1``), the stage made the same 181 swaps as on
run r5, and ``repair_design`` on the extracted parasitics with no margin
found one slew violation and inserted one buffer in one net. No cell
moved. ``flow/eco_clear.py`` took up six wires within one M2 pitch of the new
buffer, so eight nets had to be routed.

4. Route trials
===============

Each trial used twelve router threads; trials A to C ran alone on the
machine, trial D beside the rerun of section 6, and trial E beside the
continuous-integration run of commit ff72c2f. Their course is given
in the table below.

=====  ===============================  ==================================================
Trial  Route                            Course
=====  ===============================  ==================================================
A      Every other net kept as routed   First iteration: no violation at 20%, then a stop
       (the stage as of run r4)         on DRT-1231 at ``u_outbuf.entry[572]_reg/SE``;
                                        restart: 1,898 violations at 30%, 3,088 at 60%,
                                        a stop at the SE pin of ``g_engine[0].u_sad``
                                        ``.g_group[0].group_rows[231]_reg``; restart from
                                        3,088: 7,334 at 80%, a stop at the SE pin of
                                        ``u_refwin.bank_write_data[487]_reg``. Halted
                                        102 minutes after the stage started, the
                                        router at 41.7 GB.
B      Every other net held as FIXED    95,578 nets held, 8 to route. A stop on DRT-1231
       (``flow/eco_route.py``)          at ``u_outbuf.entry[572]_reg/SE``, whose net was
                                        held, about 30 minutes into the first iteration.
                                        The stage then ended on a fault in the restart
                                        (the pin's name was looked up without its
                                        escapes), which was mended.
C      As B, after a pin access pass    The pass left 2,252 pins without a preferred
       that took up each net with a     access point, and their nets were taken up:
       pin left without an access       93,326 held, 2,260 to route. A stop on DRT-1231
       point                            at the same pin, which the pass had not listed;
                                        restart: 2,414 violations at 30% of the first
                                        iteration. Halted 45 minutes after the stage
                                        started.
D      As B, with ``detailed_route``    The router stopped at once with an assertion
       ``-no_pin_access``, so that the  in its guide processing, after ``DRT-0218``
       access points stored in the      (guide not connected to the design) on several
       routed database serve            nets: the stored access points do not cover the
                                        new buffer and the swapped cells.
E      As B, on the routed block        The same stop on DRT-1231 at the SE pin of
       without the 181 swaps            ``u_outbuf.entry[572]_reg``, 20% into the first
                                        iteration, so the swaps are not its cause. After
                                        the restart, with that net taken up, the router
                                        was halted at the start of its first iteration to
                                        free the machine for run r6.
=====  ===============================  ==================================================

The three stops of trial A are all at SE pins of untouched scan flops, on
nets of the scan-enable tree, and trial B stopped at the first of them
although its net was held, so the router asks for an access point of a
held net's pin. In trial A one cell was new, and the thousands of
violations came from the reloaded block. In trial C they came from the
2,252 nets taken up, routed among the held ones.

A first iteration over the held block took about 6 minutes for each tenth
of the die (trial C), against 1 min 24 s for the first tenth of the full
route of run r5: the router sets up every region of the die, routed
shapes included, whether or not a net there is to be routed.

5. Outcome
==========

- The ECO stage keeps slew and capacitance repair, and the held-net route,
  behind ``ECO_ELECTRICAL``, off by default; setup and hold buffers stay
  behind ``ECO_BUFFERS``. With both off the stage is the one that built run
  r5.
- The pin access pass of trial C was removed: it took up 2,252 nets and
  missed the pin that stopped the router.
- Open: the cause of DRT-1231 at held nets' pins, and a held route that
  ends on this block. The slew of ``net15442`` stays in ``signoff/pending``.
- The estimate of ``net15442`` at global route is 220.2 ps at its worst
  load (run r5's ``7_grt.odb`` with the flow's RC table), against 322.9 ps
  extracted at FF, so no slew margin at global route short of about a third
  would have buffered it. Splitting wide nets before routing, by a fanout
  limit at placement repair, is the change of run r6 (``MAX_FANOUT``).

6. Build folder after the trials
================================

The ECO stage ran again with ``ECO_ELECTRICAL=0`` at commit 536f61e, and
the finish stage and the views after it (``make views BUILD=build/r4``).
The stage made the same 181 swaps, and its report gives the figures of run
r5 (hold at FF -10.9 to +1.6 ps, setup +18.6 ps, 12 slew violators on
the one net). ``final.def`` and ``final.v`` are identical to run r5's (MD5);
``final.spef`` differs at least in its date line, and run r5's file was not
kept to compare the rest. The views written from them are identical to the
committed ones. The build folder thus holds run r5's final database again,
with the stamps of commit 536f61e.
