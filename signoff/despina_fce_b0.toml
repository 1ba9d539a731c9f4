include = "signoff/despina_fce.limits.toml"
design = "designs/despina_fce_b0.json"
patience = 4

# Revision B0 of the top: the A0 routed database with the saturation flags of the metal-only respin, built from
# spare cells, and the B0 partitions. The RTL and bench are the patched copies that make b0-rtl writes.
[vars]
views = "build/b0/fce_link"
a0_stage = "eco"

[files]
synth = "build/b0/despina_fce/synth.v"
odb = "build/b0/despina_fce/eco.odb"
gds = "build/b0/despina_fce/final.gds"

# Only metal changes: cells, the clock tree, pins and outline stay as A0 routed them.
[frozen]
start = "build/despina_fce/$a0_stage.odb"
keep = ["base_layers", "clock_tree", "pins", "outline"]
reason = "revision B0 changes only the metal of the routed A0 top, which keeps its cells, clock tree, pins and outline; the four spare flops that hold the saturation flags for the status packet take the names of the hold register's flops, which have no reset and can be paired only by name. The spares are those that the B0 stage's gate list names for the hold flags on this A0 database, and their new names follow from the script"
except = ["spare43_4_SDFHx1", "spare48_4_SDFHx1", "spare42_2_SDFHx1", "spare49_4_SDFHx1", "u_status.hold_saturation*"]

[[mode]]
name = "func"
sdc = ["constraints/despina_fce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/despina_fce.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fce_link"
lef = "$views/fce_link.lef"
gds = "build/b0/fce_link/final.gds"
lib = { slow = "$views/fce_link_slow.lib", fast = "$views/fce_link_fast.lib", typical = "$views/fce_link_typical.lib" }
# the B0 partition's own sign-off run, for its power and its pass, wherever the top's run writes
report = "build/signoff/fce_link_b0/report.json"

# The RTL ties each partition's scan inputs low, and the flow stitches them into the top's chains.
[[inserted]]
hold = { scan_en = 0, "u_link*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through reset_sync in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_read_sync.bit_sync[*].u_sync.d", "u_fifo.u_write_sync.bit_sync[*].u_sync.d", "u_resets.core_cross_released", "u_status.acknowledge", "u_status.request"]
reason = "Gray-coded FIFO pointers, the status request and acknowledge toggles, and the core side's release of the crossing reset, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["u_resets.cfg_cross_timed_n"]
reason = "the configuration side's crossing reset, asserted asynchronously into the core side and released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entries"]
to = ["u_write_issue.issue_*"]
reason = "FIFO words, taken into the issue register only on a pop, which the synchronized write pointer allows"

[[crossing]]
scheme = "qualified"
from = ["u_status.first_word", "u_status.hold_*", "saturation_hold*"]
to = ["cfg_out_data"]
reason = "the status hold register, with the saturation hold flags that the respin builds from spare flip-flops beside it (nets saturation_hold0 to 3), loaded on the snapshot and read into the packet only after the synchronized acknowledge matches the request"

# The link number is written before the request toggles and held until the acknowledge returns. The selection
# registers sample it every core cycle, and only the snapshot taken two cycles after the synchronized request is
# used, so a sample taken while it settles never reaches the hold register.
[[crossing]]
scheme = "static"
from = ["u_status.first_word"]
to = ["u_status.selected_*"]
reason = "link number of a status read, held stable from before the request until after the acknowledge"

# scan, clock and reset pins in the functional mode, and every port in the shift mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# slot strobe to the transmitters, at the transmit interface's external figure
[[timing.port]]
name = "tx_slot"
modes = ["func"]
output_ns = [0, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 3]
output_pct = [0, 3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The radius table is generated, and every one of its 512 entries is compared with the specification's formula
# by the table check in CI, which regenerates rtl/tables and compares. A bench reaches only the entries that its
# noise draws happen to address.
[[coverage.exclude]]
module = "noise_radius_rom"
reason = "generated table, every entry compared with its formula by the CI table check"

# The bench holds twelve runs, so the flag run of B0 takes the place of the A0 run of a change of U in the middle
# of the taps' start, which the partition's B0 configuration keeps in its own bench.
[[extra_bench]]
top = "despina_fce_tb"
files = ["build/b0/tb/despina_fce_tb.sv"]
inc = ["tb/b0"]
plusargs = ["+test=update_round"]

# The change uses 30 spare cells in place and rewires them: for each port two flip-flops and five gates, and for all
# ports one AND2 for the clear and one for the answer strobe. The nets that the stage routes again are the changed
# nets and the held nets that its check routes with them, at most 198.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 198
