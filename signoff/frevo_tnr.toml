# ----------------------------------------------------------------------
# frevo_tnr.toml
# Sign-off configuration of the flat Frevo-TNR block
# ----------------------------------------------------------------------

include = ["signoff/frevo_tnr.limits.toml", "signoff/frevo_tnr.power.toml", "signoff/frevo_tnr.faults.toml"]
design  = "design.json"

# The build folder, which make passes as -D build=$(BUILD)
[vars]
build = "build"

[files]
synth = "$build/synth/frevo_tnr.v"
odb   = "$build/pnr/final.odb"
gds   = "$build/pnr/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Reference window banks
[[macro]]
name = "fakeram_256x128"

# Vector line buffer
[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database, and functional mode holds both test inputs low"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# Core reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the two-stage reset synchronizer, and taken into the fabric domain by its own synchronizer for the CORE_RESET bit"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode takes the core reset straight from rst_n around the synchronizer, and the tester holds it released while it shifts"

# Synchronizers, named by their first stage. A source is any register (synthesis
# names each one *_reg) and never a port, so the fabric reset stays out.
[[crossing]]
scheme = "synchronizer"
from   = ["*_reg"]
to     = ["u_cfgsync.u_request_sync.stage1*"]
reason = "commit request from the fabric domain into the core"

[[crossing]]
scheme = "synchronizer"
from   = ["*_reg"]
to     = ["u_cfgsync.u_acknowledge_sync.stage1*"]
reason = "commit acknowledge from the core back to the fabric domain"

[[crossing]]
scheme = "synchronizer"
from   = ["*_reg"]
to     = ["u_cfgsync.u_snap_request_sync.stage1*"]
reason = "four-phase request that announces a new status snapshot"

[[crossing]]
scheme = "synchronizer"
from   = ["*_reg"]
to     = ["u_cfgsync.u_snap_acknowledge_sync.stage1*"]
reason = "acknowledge of the status snapshot request"

# Held data
[[crossing]]
scheme = "qualified"
from   = ["*committed_*"]
reason = "committed parameter set, still while the request is pending and taken into the active set by clock gates that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from   = ["*_reg"]
to     = ["u_ahb.frame_count*", "u_ahb.signature*", "u_ahb.frame_mismatch*"]
reason = "status snapshot, held for at least 256 core cycles and loaded into the register file on the synchronized request"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hreadyout", "hresp"]
reason = "every transfer completes at once with an OKAY response"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch, open while the clock is low, where a scan chain passes from the core clock to the fabric clock"

[[allow]]
what   = "unread_input"
names  = ["hsize", "hburst", "hprot", "haddr[0]", "haddr[1]", "htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every access is a whole word at a word address, no register has a field above bit 27, and burst, protection and the sequential flag change nothing"

[[allow]]
what   = "unread_input"
names  = ["side_data[0]", "side_data[12]", "side_data[29]", "side_data[31]"]
reason = "rounding a quarter-pel vector to whole pixels never reads its lowest bit, a skip block is filtered like any other, and bit 31 is reserved"

# ----------------------------------------------------------------------
# Extra bench runs
# ----------------------------------------------------------------------

# The bench holds twelve runs, so this one runs as an extra bench of the same
# testbench. The fetcher pauses within the two cycles that the fetch
# interface allows, and the block period must stay at 16 cycles.
[[extra_bench]]
top      = "tb_frevo_tnr"
files    = ["tb/models/icg_model.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv",
            "tb/tb_case_pkg.sv", "tb/tb_ahb_master.sv", "tb/tb_decoder.sv", "tb/tb_fetcher.sv",
            "tb/tb_sink.sv", "tb/tb_frevo_tnr.sv"]
plusargs = ["+test=starvation +bounded_pauses +steady_period=16 +seed=11"]

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The committed views must equal a fresh build from the final database
[[rebuilt]]
committed = "views/frevo_tnr.lef"
built     = "$build/views/frevo_tnr.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "$build/views/*.lib"

[[rebuilt]]
committed = "views/frevo_tnr.sdc"
built     = "$build/views/frevo_tnr.sdc"
