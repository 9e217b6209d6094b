# Snowstorm-CHE, one flat level
include = "signoff/snowstorm_che.limits.toml"
design = "design.json"
patience = 4

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# hand-off LEF, Liberty and SDC, written by make views and committed
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

# Constant flops that synthesis ties off
[[retimed]]
registers = [
  "correlator.energy_rows[33]", "correlator.energy_rows[34]", "correlator.energy_rows[35]", "correlator.energy_rows[36]",
  "correlator.energy_rows[37]", "correlator.energy_rows[38]", "correlator.energy_rows[39]", "correlator.energy_rows[40]",
  "correlator.imag_rows[33]", "correlator.imag_rows[34]", "correlator.imag_rows[35]", "correlator.imag_rows[36]",
  "correlator.imag_rows[37]", "correlator.imag_rows[38]", "correlator.imag_rows[39]", "correlator.imag_rows[40]",
  "correlator.imag_rows[41]",
  "correlator.real_rows[33]", "correlator.real_rows[34]", "correlator.real_rows[35]", "correlator.real_rows[36]",
  "correlator.real_rows[37]", "correlator.real_rows[38]", "correlator.real_rows[39]", "correlator.real_rows[40]",
  "correlator.real_rows[41]",
]
reason = "the Booth sign offset holds the upper bits of the first carry-save row at 1, and synthesis ties those flops off"

[files]
synth = "build/flow/results/asap7/snowstorm_che/base/1_2_yosys.v"
odb = "build/flow/results/asap7/snowstorm_che/eco/6_final.odb"
gds = "build/flow/results/asap7/snowstorm_che/eco/6_final.gds"

# The SoC's upper grid crosses the block at a quarter and three quarters of its height and lands on every M9 strap there
[power]
sources.VDD = [
  ["M9", 12.92, 24.7], ["M9", 12.92, 74.1], ["M9", 34.52, 24.7], ["M9", 34.52, 74.1],
  ["M9", 56.12, 24.7], ["M9", 56.12, 74.1], ["M9", 77.72, 24.7], ["M9", 77.72, 74.1],
  ["M9", 99.32, 24.7], ["M9", 99.32, 74.1], ["M9", 120.92, 24.7], ["M9", 120.92, 74.1],
  ["M9", 142.52, 24.7], ["M9", 142.52, 74.1], ["M9", 164.12, 24.7], ["M9", 164.12, 74.1],
  ["M9", 185.72, 24.7], ["M9", 185.72, 74.1], ["M9", 207.32, 24.7], ["M9", 207.32, 74.1],
  ["M9", 228.92, 24.7], ["M9", 228.92, 74.1], ["M9", 250.52, 24.7], ["M9", 250.52, 74.1],
  ["M9", 272.12, 24.7], ["M9", 272.12, 74.1], ["M9", 293.72, 24.7], ["M9", 293.72, 74.1],
  ["M9", 315.32, 24.7], ["M9", 315.32, 74.1], ["M9", 336.92, 24.7], ["M9", 336.92, 74.1],
  ["M9", 358.52, 24.7], ["M9", 358.52, 74.1], ["M9", 380.12, 24.7], ["M9", 380.12, 74.1],
]
sources.VSS = [
  ["M9", 9.72, 24.7], ["M9", 9.72, 74.1], ["M9", 31.32, 24.7], ["M9", 31.32, 74.1],
  ["M9", 52.92, 24.7], ["M9", 52.92, 74.1], ["M9", 74.52, 24.7], ["M9", 74.52, 74.1],
  ["M9", 96.12, 24.7], ["M9", 96.12, 74.1], ["M9", 117.72, 24.7], ["M9", 117.72, 74.1],
  ["M9", 139.32, 24.7], ["M9", 139.32, 74.1], ["M9", 160.92, 24.7], ["M9", 160.92, 74.1],
  ["M9", 182.52, 24.7], ["M9", 182.52, 74.1], ["M9", 204.12, 24.7], ["M9", 204.12, 74.1],
  ["M9", 225.72, 24.7], ["M9", 225.72, 74.1], ["M9", 247.32, 24.7], ["M9", 247.32, 74.1],
  ["M9", 268.92, 24.7], ["M9", 268.92, 74.1], ["M9", 290.52, 24.7], ["M9", 290.52, 74.1],
  ["M9", 312.12, 24.7], ["M9", 312.12, 74.1], ["M9", 333.72, 24.7], ["M9", 333.72, 74.1],
  ["M9", 355.32, 24.7], ["M9", 355.32, 74.1], ["M9", 376.92, 24.7], ["M9", 376.92, 74.1],
]

# Release 1.1: power recovered at the same clock, outline, pins and targets. Power is at TT on the workload; the
# banks' share of it is an estimate from their typical-only model. The cell area of release 1.0 (run signoff_7) is
# the bar, so what the change adds is paid for elsewhere.
[[goal]]
figure = "power_mw"
max = 38.0

[[goal]]
figure = "cell_area_um2"
max = 12825
