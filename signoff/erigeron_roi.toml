# ----------------------------------------------------------------------------
# erigeron_roi.toml    sign-off configuration of the erigeron_roi block
# ----------------------------------------------------------------------------

include = ["signoff/erigeron_roi.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------

[files]
synth = "build/erigeron_roi/synth.v"
odb   = "build/erigeron_roi/final.odb"
gds   = "build/erigeron_roi/final.gds"

# Hand-off views, committed under views/ and written by make flow-views
[[rebuilt]]
committed = "views/erigeron_roi.lef"
built     = "build/flow/views/erigeron_roi.lef"

[[rebuilt]]
committed = "views/erigeron_roi_*.lib"
built     = "build/flow/views/erigeron_roi_*.lib"

[[rebuilt]]
committed = "views/erigeron_roi_*.sdc"
built     = "build/flow/views/erigeron_roi_*.sdc"

[[rebuilt]]
committed = "views/erigeron_roi_pins.csv"
built     = "build/flow/views/erigeron_roi_pins.csv"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[vars]
power_run = "workload"

[power]
workload = "test=$power_run"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
mode     = "func"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset ports, each into a two-stage reset synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cfg_regs.ring_copy_request", "u_cfg_regs.status_acknowledge", "u_cfg_regs.copy_acknowledge",
            "u_cfg_regs.refresh_request", "u_cfg_regs.status_request", "u_cfg_regs.ring_reset_q"]
gated_by = ["u_cfg_regs.reset_q", "u_cfg_regs.ring_reset_q"]
reason   = "copy request, refresh request and status handshake levels between ring_clk and clk, and the ring reset seen on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.committed", "u_cfg_regs.status_hold"]
reason = "the committed set is held from the commit until the copy acknowledge has fallen, and the status word is reloaded only once the acknowledge of its last toggle is seen, with no core reset on the toggle or its clk synchronizer"
