# ----------------------------------------------------------------------
# frevo_tnr.mk
# Block settings of frevo_tnr
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

TOP                := frevo_tnr
DESIGN_JSON        := design.json
SYNTH_PARAMETERS   := NUM_PRED=$(NUM_PRED)
MACROS             := fakeram_256x128 fakeram7_256x32

# Only the reset synchronizer may hold asynchronous flops
RESET_SYNCHRONIZER := tnr_rst_sync*

# Clock ports, each clock named after its port
CLOCKS             := clk hclk

# ----------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------

# Both test inputs are held low by case analysis in functional mode and
# switch in shift mode, so every electrical repair frees them
TEST_INPUTS        := scan_en scan_mode
SCAN_ENABLE        := scan_en
SCAN_CHAINS        := 16
SCAN_IN            := scan_in
SCAN_OUT           := scan_out
SYNC_FIRST_STAGE   := stage1

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Fixed at RTL freeze. The macro rows and the pins, which follow them,
# stand in the hook.
CORE_WIDTH         := 273.888
CORE_HEIGHT        := 171.180
CORE_MARGIN        := 1.08
MACRO_HALO         := 2.0
FLOORPLAN_HOOK     := blocks/frevo_tnr_floorplan.py

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

# Width, spacing, pitch and offset in um. M5 runs at half the platform's
# pitch: at 5.4 um the rails and their via stacks up to M5 took most of
# the static drop under the SAD logic. M8 and M9 are at the deck's largest
# width and its wide-metal spacing, since their drop between bumps
# dominated at 1.6 um on a 10.8 um pitch. Their pitch divides the bump
# steps (25 um in a row, 50 um between rows), so all bumps of a rail move
# by the same amount onto their crossings and stay 50 um apart.
GRID_M5            := 0.120 0.072 2.70 0.300
GRID_M6            := 0.288 0.096 5.40 0.513
GRID_M7            := 0.544 0.544 10.80 2.000
GRID_MESH          := 2.000 1.125 6.25 2.000
GRID_MACRO_M5      := 0.120 0.072 2.16 0.540

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The one net over the slew limit on run r5 had 63 loads; 433 nets of its
# global-route database, clock nets included, have more than 40
MAX_FANOUT         := 40

# ----------------------------------------------------------------------
# Constraints, margins and sign-off
# ----------------------------------------------------------------------

FUNC_SDC           := constraints/func.sdc
SHIFT_SDC          := constraints/shift.sdc
MARGINS            := flow/margins.tcl
SIGNOFF_CONFIG     := signoff/frevo_tnr.toml
POWER_TOML         := signoff/frevo_tnr.power.toml
