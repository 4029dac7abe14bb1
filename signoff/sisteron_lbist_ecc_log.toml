# ============================================================================
# sisteron_lbist_ecc_log.toml  sign-off of release 1.1, the ECC_LOG ECO
# ============================================================================
include = "signoff/sisteron_lbist.limits.toml"
design  = "build/ecc_log/src/design.json"

# 50,000 instances and six SRAMs: each tool gets four times its usual time
patience = 4

# ----------------------------------------------------------------------------
# Views: the patched RTL resynthesised, and the database after the ECO
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/asap7/sisteron_lbist/ecc_log/1_2_yosys.v"
odb   = "build/flow/results/asap7/sisteron_lbist/ecc_log/6_final.odb"
gds   = "build/flow/results/asap7/sisteron_lbist/ecc_log/6_final.gds"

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
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronisers, so the tester drives each domain's reset directly"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through lbist_reset_sync on every clock that it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_cdc.write_gray", "u_ring_cdc.read_gray", "u_ring_cdc.resp_gray"]
reason = "Gray-coded queue and response pointers, each bit through a two-stage lbist_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_xing_ring_reset.release_sync"]
reason = "the running state of the ring half of the crossing, through a two-stage lbist_sync into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_cdc.entry_*"]
reason = "queue entries are written only at a push and held until the clk side releases them, and their load follows from the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_port.rsp_data"]
reason = "the fetch response is held on the clk side, and the ring side captures it when the synchronised response pointer moves"

# ----------------------------------------------------------------------------
# Scan inserted after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement in release 1.0, and the ECO puts its registers on those chains, so the netlists are compared with scan off"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------
# The ECO starts from the signed-off release 1.0 database after its hold and
# slew ECO. Fill is not a start cell of the comparison, so the fill that the
# ECO takes away under its cells needs no exception.
[frozen]
start = "build/flow/results/asap7/sisteron_lbist/eco/6_final.odb"
keep  = ["pins", "pin_order", "outline", "placement"]

# Bounds from the size of the change: the 696 mapped cells, a tap buffer
# for each of the 121 bits read from start nets, a scan-input and at most
# one scan-enable buffer for each of the 136 registers, and a repair
# allowance of a tenth of the mapped cells, rounded up (fill is not
# counted). Nets: one driven by each added cell, and the release 1.0 nets
# that the change joins (121 read, 136 chain, at most 136 scan-enable and
# 136 clock leaf nets, 48 old next values and the reset net).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1159

[[goal]]
figure = "nets_rerouted"
max = 1737

# ----------------------------------------------------------------------------
# Outline fixed at RTL freeze
# ----------------------------------------------------------------------------
[[goal]]
figure = "die_width_um"
max = 235.44

[[goal]]
figure = "die_height_um"
max = 117.72
