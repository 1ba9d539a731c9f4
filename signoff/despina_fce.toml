include = "signoff/despina_fce.limits.toml"
design = "designs/despina_fce.json"
patience = 4

[vars]
views = "build/fce_link"
# the flow's last stage; a run on an earlier routed stage names it with -D stage=final
stage = "eco"

[files]
synth = "build/despina_fce/synth.v"
odb = "build/despina_fce/$stage.odb"
gds = "build/despina_fce/final.gds"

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
gds = "build/fce_link/final.gds"
lib = { slow = "$views/fce_link_slow.lib", fast = "$views/fce_link_fast.lib", typical = "$views/fce_link_typical.lib" }
# the partition's own sign-off run, for its power and its pass, wherever the top's run writes
report = "build/signoff/fce_link/report.json"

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
from = ["u_status.first_word", "u_status.hold_*"]
to = ["cfg_out_data"]
reason = "the status hold register, loaded on the snapshot and read into the packet only after the synchronized acknowledge matches the request"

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
