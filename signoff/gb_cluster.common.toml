# Solvation cluster top, settings of both revisions

[[mode]]
name = "func"
sdc = ["constraints/gb_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gb_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Scan ports in function mode, and every port in scan shift
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Crossings between the core clock, the ring clock and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_bridge.acknowledge"]
reason = "request (ring to core) and acknowledge (core to ring) of the register bridge's four-phase handshake, levels that each pass a two-stage synchronizer (Register bridge, in the specification)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_data", "u_ring.request_address", "u_ring.request_write"]
to = ["u_bridge.local_write_data", "u_bridge.local_address", "u_bridge.local_write"]
reason = "the ring holds its request word from before the request rises until the acknowledge returns, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_data"]
to = ["u_ring.request_data"]
reason = "the core holds its response word from before the acknowledge rises until the request falls, and the ring loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "core reset, asserted at once and released through two stages of clk (Resets, in the specification)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "ring reset, asserted at once and released through two stages of ring_clk (Resets, in the specification)"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset enters the ring side of the bridge through the ring's own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_fanout.end_of_pass", "u_fanout.eop_held", "u_fanout.ready_last", "u_tile*.pair_ready"]
modes = ["func"]
reason = "the raw reset forces pair_ready low at once, so that no pair is taken in reset; when it is released, these registers are still held by the synchronized core reset for two cycles and the tiles by their own reset register for one more"

# Static drop: the supplies are fed at the chip's grid above the cluster
[power]
# Feed points: chip straps every 50 um, 3 rows centred on the die, each joined to every
# M7 strap of its net. Written by scripts/power_sources.py from the final DEF.
sources.VDD = [
    ["M7", 3.404, 22.090], ["M7", 8.804, 22.090], ["M7", 14.204, 22.090], ["M7", 19.604, 22.090],
    ["M7", 25.004, 22.090], ["M7", 30.404, 22.090], ["M7", 35.804, 22.090], ["M7", 41.204, 22.090],
    ["M7", 46.604, 22.090], ["M7", 52.004, 22.090], ["M7", 57.404, 22.090], ["M7", 62.804, 22.090],
    ["M7", 68.204, 22.090], ["M7", 73.604, 22.090], ["M7", 79.004, 22.090], ["M7", 84.404, 22.090],
    ["M7", 89.804, 22.090], ["M7", 95.204, 22.090], ["M7", 100.604, 22.090], ["M7", 106.004, 22.090],
    ["M7", 111.404, 22.090], ["M7", 116.804, 22.090], ["M7", 122.204, 22.090], ["M7", 127.604, 22.090],
    ["M7", 133.004, 22.090], ["M7", 138.404, 22.090], ["M7", 143.804, 22.090], ["M7", 149.204, 22.090],
    ["M7", 154.604, 22.090], ["M7", 160.004, 22.090], ["M7", 165.404, 22.090], ["M7", 170.804, 22.090],
    ["M7", 176.204, 22.090], ["M7", 181.604, 22.090], ["M7", 187.004, 22.090], ["M7", 192.404, 22.090],
    ["M7", 197.804, 22.090], ["M7", 203.204, 22.090], ["M7", 208.604, 22.090], ["M7", 214.004, 22.090],
    ["M7", 219.404, 22.090], ["M7", 224.804, 22.090], ["M7", 230.204, 22.090], ["M7", 235.604, 22.090],
    ["M7", 241.004, 22.090], ["M7", 246.404, 22.090], ["M7", 251.804, 22.090], ["M7", 257.204, 22.090],
    ["M7", 262.604, 22.090], ["M7", 268.004, 22.090], ["M7", 273.404, 22.090], ["M7", 278.804, 22.090],
    ["M7", 284.204, 22.090], ["M7", 289.604, 22.090], ["M7", 295.004, 22.090], ["M7", 300.404, 22.090],
    ["M7", 305.804, 22.090], ["M7", 311.204, 22.090], ["M7", 316.604, 22.090], ["M7", 322.004, 22.090],
    ["M7", 327.404, 22.090], ["M7", 332.804, 22.090], ["M7", 338.204, 22.090], ["M7", 343.604, 22.090],
    ["M7", 349.004, 22.090], ["M7", 354.404, 22.090], ["M7", 359.804, 22.090], ["M7", 365.204, 22.090],
    ["M7", 370.604, 22.090], ["M7", 376.004, 22.090], ["M7", 381.404, 22.090], ["M7", 386.804, 22.090],
    ["M7", 392.204, 22.090], ["M7", 397.604, 22.090], ["M7", 403.004, 22.090], ["M7", 408.404, 22.090],
    ["M7", 413.804, 22.090], ["M7", 419.204, 22.090], ["M7", 424.604, 22.090], ["M7", 430.004, 22.090],
    ["M7", 435.404, 22.090], ["M7", 440.804, 22.090], ["M7", 446.204, 22.090], ["M7", 451.604, 22.090],
    ["M7", 457.004, 22.090], ["M7", 462.404, 22.090], ["M7", 467.804, 22.090], ["M7", 473.204, 22.090],
    ["M7", 478.604, 22.090], ["M7", 484.004, 22.090], ["M7", 489.404, 22.090], ["M7", 494.804, 22.090],
    ["M7", 500.204, 22.090], ["M7", 505.604, 22.090], ["M7", 511.004, 22.090], ["M7", 516.404, 22.090],
    ["M7", 521.804, 22.090], ["M7", 527.204, 22.090], ["M7", 532.604, 22.090], ["M7", 538.004, 22.090],
    ["M7", 543.404, 22.090], ["M7", 548.804, 22.090], ["M7", 554.204, 22.090], ["M7", 559.604, 22.090],
    ["M7", 565.004, 22.090], ["M7", 570.404, 22.090], ["M7", 575.804, 22.090], ["M7", 581.204, 22.090],
    ["M7", 586.604, 22.090], ["M7", 592.004, 22.090], ["M7", 597.404, 22.090], ["M7", 602.804, 22.090],
    ["M7", 608.204, 22.090], ["M7", 613.604, 22.090], ["M7", 619.004, 22.090], ["M7", 624.404, 22.090],
    ["M7", 629.804, 22.090], ["M7", 635.204, 22.090], ["M7", 640.604, 22.090], ["M7", 646.004, 22.090],
    ["M7", 651.404, 22.090], ["M7", 656.804, 22.090], ["M7", 662.204, 22.090], ["M7", 667.604, 22.090],
    ["M7", 673.004, 22.090], ["M7", 678.404, 22.090], ["M7", 683.804, 22.090], ["M7", 689.204, 22.090],
    ["M7", 694.604, 22.090], ["M7", 700.004, 22.090], ["M7", 705.404, 22.090], ["M7", 710.804, 22.090],
    ["M7", 716.204, 22.090], ["M7", 721.604, 22.090], ["M7", 727.004, 22.090], ["M7", 732.404, 22.090],
    ["M7", 737.804, 22.090], ["M7", 743.204, 22.090], ["M7", 748.604, 22.090], ["M7", 754.004, 22.090],
    ["M7", 759.404, 22.090], ["M7", 764.804, 22.090], ["M7", 770.204, 22.090], ["M7", 775.604, 22.090],
    ["M7", 781.004, 22.090], ["M7", 786.404, 22.090], ["M7", 791.804, 22.090], ["M7", 797.204, 22.090],
    ["M7", 802.604, 22.090], ["M7", 808.004, 22.090], ["M7", 813.404, 22.090], ["M7", 818.804, 22.090],
    ["M7", 824.204, 22.090], ["M7", 829.604, 22.090], ["M7", 835.004, 22.090], ["M7", 840.404, 22.090],
    ["M7", 845.804, 22.090], ["M7", 851.204, 22.090], ["M7", 856.604, 22.090], ["M7", 862.004, 22.090],
    ["M7", 3.404, 72.090], ["M7", 8.804, 72.090], ["M7", 14.204, 72.090], ["M7", 19.604, 72.090],
    ["M7", 25.004, 72.090], ["M7", 30.404, 72.090], ["M7", 35.804, 72.090], ["M7", 41.204, 72.090],
    ["M7", 46.604, 72.090], ["M7", 52.004, 72.090], ["M7", 57.404, 72.090], ["M7", 62.804, 72.090],
    ["M7", 68.204, 72.090], ["M7", 73.604, 72.090], ["M7", 79.004, 72.090], ["M7", 84.404, 72.090],
    ["M7", 89.804, 72.090], ["M7", 95.204, 72.090], ["M7", 100.604, 72.090], ["M7", 106.004, 72.090],
    ["M7", 111.404, 72.090], ["M7", 116.804, 72.090], ["M7", 122.204, 72.090], ["M7", 127.604, 72.090],
    ["M7", 133.004, 72.090], ["M7", 138.404, 72.090], ["M7", 143.804, 72.090], ["M7", 149.204, 72.090],
    ["M7", 154.604, 72.090], ["M7", 160.004, 72.090], ["M7", 165.404, 72.090], ["M7", 170.804, 72.090],
    ["M7", 176.204, 72.090], ["M7", 181.604, 72.090], ["M7", 187.004, 72.090], ["M7", 192.404, 72.090],
    ["M7", 197.804, 72.090], ["M7", 203.204, 72.090], ["M7", 208.604, 72.090], ["M7", 214.004, 72.090],
    ["M7", 219.404, 72.090], ["M7", 224.804, 72.090], ["M7", 230.204, 72.090], ["M7", 235.604, 72.090],
    ["M7", 241.004, 72.090], ["M7", 246.404, 72.090], ["M7", 251.804, 72.090], ["M7", 257.204, 72.090],
    ["M7", 262.604, 72.090], ["M7", 268.004, 72.090], ["M7", 273.404, 72.090], ["M7", 278.804, 72.090],
    ["M7", 284.204, 72.090], ["M7", 289.604, 72.090], ["M7", 295.004, 72.090], ["M7", 300.404, 72.090],
    ["M7", 305.804, 72.090], ["M7", 311.204, 72.090], ["M7", 316.604, 72.090], ["M7", 322.004, 72.090],
    ["M7", 327.404, 72.090], ["M7", 332.804, 72.090], ["M7", 338.204, 72.090], ["M7", 343.604, 72.090],
    ["M7", 349.004, 72.090], ["M7", 354.404, 72.090], ["M7", 359.804, 72.090], ["M7", 365.204, 72.090],
    ["M7", 370.604, 72.090], ["M7", 376.004, 72.090], ["M7", 381.404, 72.090], ["M7", 386.804, 72.090],
    ["M7", 392.204, 72.090], ["M7", 397.604, 72.090], ["M7", 403.004, 72.090], ["M7", 408.404, 72.090],
    ["M7", 413.804, 72.090], ["M7", 419.204, 72.090], ["M7", 424.604, 72.090], ["M7", 430.004, 72.090],
    ["M7", 435.404, 72.090], ["M7", 440.804, 72.090], ["M7", 446.204, 72.090], ["M7", 451.604, 72.090],
    ["M7", 457.004, 72.090], ["M7", 462.404, 72.090], ["M7", 467.804, 72.090], ["M7", 473.204, 72.090],
    ["M7", 478.604, 72.090], ["M7", 484.004, 72.090], ["M7", 489.404, 72.090], ["M7", 494.804, 72.090],
    ["M7", 500.204, 72.090], ["M7", 505.604, 72.090], ["M7", 511.004, 72.090], ["M7", 516.404, 72.090],
    ["M7", 521.804, 72.090], ["M7", 527.204, 72.090], ["M7", 532.604, 72.090], ["M7", 538.004, 72.090],
    ["M7", 543.404, 72.090], ["M7", 548.804, 72.090], ["M7", 554.204, 72.090], ["M7", 559.604, 72.090],
    ["M7", 565.004, 72.090], ["M7", 570.404, 72.090], ["M7", 575.804, 72.090], ["M7", 581.204, 72.090],
    ["M7", 586.604, 72.090], ["M7", 592.004, 72.090], ["M7", 597.404, 72.090], ["M7", 602.804, 72.090],
    ["M7", 608.204, 72.090], ["M7", 613.604, 72.090], ["M7", 619.004, 72.090], ["M7", 624.404, 72.090],
    ["M7", 629.804, 72.090], ["M7", 635.204, 72.090], ["M7", 640.604, 72.090], ["M7", 646.004, 72.090],
    ["M7", 651.404, 72.090], ["M7", 656.804, 72.090], ["M7", 662.204, 72.090], ["M7", 667.604, 72.090],
    ["M7", 673.004, 72.090], ["M7", 678.404, 72.090], ["M7", 683.804, 72.090], ["M7", 689.204, 72.090],
    ["M7", 694.604, 72.090], ["M7", 700.004, 72.090], ["M7", 705.404, 72.090], ["M7", 710.804, 72.090],
    ["M7", 716.204, 72.090], ["M7", 721.604, 72.090], ["M7", 727.004, 72.090], ["M7", 732.404, 72.090],
    ["M7", 737.804, 72.090], ["M7", 743.204, 72.090], ["M7", 748.604, 72.090], ["M7", 754.004, 72.090],
    ["M7", 759.404, 72.090], ["M7", 764.804, 72.090], ["M7", 770.204, 72.090], ["M7", 775.604, 72.090],
    ["M7", 781.004, 72.090], ["M7", 786.404, 72.090], ["M7", 791.804, 72.090], ["M7", 797.204, 72.090],
    ["M7", 802.604, 72.090], ["M7", 808.004, 72.090], ["M7", 813.404, 72.090], ["M7", 818.804, 72.090],
    ["M7", 824.204, 72.090], ["M7", 829.604, 72.090], ["M7", 835.004, 72.090], ["M7", 840.404, 72.090],
    ["M7", 845.804, 72.090], ["M7", 851.204, 72.090], ["M7", 856.604, 72.090], ["M7", 862.004, 72.090],
    ["M7", 3.404, 122.090], ["M7", 8.804, 122.090], ["M7", 14.204, 122.090], ["M7", 19.604, 122.090],
    ["M7", 25.004, 122.090], ["M7", 30.404, 122.090], ["M7", 35.804, 122.090], ["M7", 41.204, 122.090],
    ["M7", 46.604, 122.090], ["M7", 52.004, 122.090], ["M7", 57.404, 122.090], ["M7", 62.804, 122.090],
    ["M7", 68.204, 122.090], ["M7", 73.604, 122.090], ["M7", 79.004, 122.090], ["M7", 84.404, 122.090],
    ["M7", 89.804, 122.090], ["M7", 95.204, 122.090], ["M7", 100.604, 122.090], ["M7", 106.004, 122.090],
    ["M7", 111.404, 122.090], ["M7", 116.804, 122.090], ["M7", 122.204, 122.090], ["M7", 127.604, 122.090],
    ["M7", 133.004, 122.090], ["M7", 138.404, 122.090], ["M7", 143.804, 122.090], ["M7", 149.204, 122.090],
    ["M7", 154.604, 122.090], ["M7", 160.004, 122.090], ["M7", 165.404, 122.090], ["M7", 170.804, 122.090],
    ["M7", 176.204, 122.090], ["M7", 181.604, 122.090], ["M7", 187.004, 122.090], ["M7", 192.404, 122.090],
    ["M7", 197.804, 122.090], ["M7", 203.204, 122.090], ["M7", 208.604, 122.090], ["M7", 214.004, 122.090],
    ["M7", 219.404, 122.090], ["M7", 224.804, 122.090], ["M7", 230.204, 122.090], ["M7", 235.604, 122.090],
    ["M7", 241.004, 122.090], ["M7", 246.404, 122.090], ["M7", 251.804, 122.090], ["M7", 257.204, 122.090],
    ["M7", 262.604, 122.090], ["M7", 268.004, 122.090], ["M7", 273.404, 122.090], ["M7", 278.804, 122.090],
    ["M7", 284.204, 122.090], ["M7", 289.604, 122.090], ["M7", 295.004, 122.090], ["M7", 300.404, 122.090],
    ["M7", 305.804, 122.090], ["M7", 311.204, 122.090], ["M7", 316.604, 122.090], ["M7", 322.004, 122.090],
    ["M7", 327.404, 122.090], ["M7", 332.804, 122.090], ["M7", 338.204, 122.090], ["M7", 343.604, 122.090],
    ["M7", 349.004, 122.090], ["M7", 354.404, 122.090], ["M7", 359.804, 122.090], ["M7", 365.204, 122.090],
    ["M7", 370.604, 122.090], ["M7", 376.004, 122.090], ["M7", 381.404, 122.090], ["M7", 386.804, 122.090],
    ["M7", 392.204, 122.090], ["M7", 397.604, 122.090], ["M7", 403.004, 122.090], ["M7", 408.404, 122.090],
    ["M7", 413.804, 122.090], ["M7", 419.204, 122.090], ["M7", 424.604, 122.090], ["M7", 430.004, 122.090],
    ["M7", 435.404, 122.090], ["M7", 440.804, 122.090], ["M7", 446.204, 122.090], ["M7", 451.604, 122.090],
    ["M7", 457.004, 122.090], ["M7", 462.404, 122.090], ["M7", 467.804, 122.090], ["M7", 473.204, 122.090],
    ["M7", 478.604, 122.090], ["M7", 484.004, 122.090], ["M7", 489.404, 122.090], ["M7", 494.804, 122.090],
    ["M7", 500.204, 122.090], ["M7", 505.604, 122.090], ["M7", 511.004, 122.090], ["M7", 516.404, 122.090],
    ["M7", 521.804, 122.090], ["M7", 527.204, 122.090], ["M7", 532.604, 122.090], ["M7", 538.004, 122.090],
    ["M7", 543.404, 122.090], ["M7", 548.804, 122.090], ["M7", 554.204, 122.090], ["M7", 559.604, 122.090],
    ["M7", 565.004, 122.090], ["M7", 570.404, 122.090], ["M7", 575.804, 122.090], ["M7", 581.204, 122.090],
    ["M7", 586.604, 122.090], ["M7", 592.004, 122.090], ["M7", 597.404, 122.090], ["M7", 602.804, 122.090],
    ["M7", 608.204, 122.090], ["M7", 613.604, 122.090], ["M7", 619.004, 122.090], ["M7", 624.404, 122.090],
    ["M7", 629.804, 122.090], ["M7", 635.204, 122.090], ["M7", 640.604, 122.090], ["M7", 646.004, 122.090],
    ["M7", 651.404, 122.090], ["M7", 656.804, 122.090], ["M7", 662.204, 122.090], ["M7", 667.604, 122.090],
    ["M7", 673.004, 122.090], ["M7", 678.404, 122.090], ["M7", 683.804, 122.090], ["M7", 689.204, 122.090],
    ["M7", 694.604, 122.090], ["M7", 700.004, 122.090], ["M7", 705.404, 122.090], ["M7", 710.804, 122.090],
    ["M7", 716.204, 122.090], ["M7", 721.604, 122.090], ["M7", 727.004, 122.090], ["M7", 732.404, 122.090],
    ["M7", 737.804, 122.090], ["M7", 743.204, 122.090], ["M7", 748.604, 122.090], ["M7", 754.004, 122.090],
    ["M7", 759.404, 122.090], ["M7", 764.804, 122.090], ["M7", 770.204, 122.090], ["M7", 775.604, 122.090],
    ["M7", 781.004, 122.090], ["M7", 786.404, 122.090], ["M7", 791.804, 122.090], ["M7", 797.204, 122.090],
    ["M7", 802.604, 122.090], ["M7", 808.004, 122.090], ["M7", 813.404, 122.090], ["M7", 818.804, 122.090],
    ["M7", 824.204, 122.090], ["M7", 829.604, 122.090], ["M7", 835.004, 122.090], ["M7", 840.404, 122.090],
    ["M7", 845.804, 122.090], ["M7", 851.204, 122.090], ["M7", 856.604, 122.090], ["M7", 862.004, 122.090],
]
sources.VSS = [
    ["M7", 2.700, 22.090], ["M7", 8.100, 22.090], ["M7", 13.500, 22.090], ["M7", 18.900, 22.090],
    ["M7", 24.300, 22.090], ["M7", 29.700, 22.090], ["M7", 35.100, 22.090], ["M7", 40.500, 22.090],
    ["M7", 45.900, 22.090], ["M7", 51.300, 22.090], ["M7", 56.700, 22.090], ["M7", 62.100, 22.090],
    ["M7", 67.500, 22.090], ["M7", 72.900, 22.090], ["M7", 78.300, 22.090], ["M7", 83.700, 22.090],
    ["M7", 89.100, 22.090], ["M7", 94.500, 22.090], ["M7", 99.900, 22.090], ["M7", 105.300, 22.090],
    ["M7", 110.700, 22.090], ["M7", 116.100, 22.090], ["M7", 121.500, 22.090], ["M7", 126.900, 22.090],
    ["M7", 132.300, 22.090], ["M7", 137.700, 22.090], ["M7", 143.100, 22.090], ["M7", 148.500, 22.090],
    ["M7", 153.900, 22.090], ["M7", 159.300, 22.090], ["M7", 164.700, 22.090], ["M7", 170.100, 22.090],
    ["M7", 175.500, 22.090], ["M7", 180.900, 22.090], ["M7", 186.300, 22.090], ["M7", 191.700, 22.090],
    ["M7", 197.100, 22.090], ["M7", 202.500, 22.090], ["M7", 207.900, 22.090], ["M7", 213.300, 22.090],
    ["M7", 218.700, 22.090], ["M7", 224.100, 22.090], ["M7", 229.500, 22.090], ["M7", 234.900, 22.090],
    ["M7", 240.300, 22.090], ["M7", 245.700, 22.090], ["M7", 251.100, 22.090], ["M7", 256.500, 22.090],
    ["M7", 261.900, 22.090], ["M7", 267.300, 22.090], ["M7", 272.700, 22.090], ["M7", 278.100, 22.090],
    ["M7", 283.500, 22.090], ["M7", 288.900, 22.090], ["M7", 294.300, 22.090], ["M7", 299.700, 22.090],
    ["M7", 305.100, 22.090], ["M7", 310.500, 22.090], ["M7", 315.900, 22.090], ["M7", 321.300, 22.090],
    ["M7", 326.700, 22.090], ["M7", 332.100, 22.090], ["M7", 337.500, 22.090], ["M7", 342.900, 22.090],
    ["M7", 348.300, 22.090], ["M7", 353.700, 22.090], ["M7", 359.100, 22.090], ["M7", 364.500, 22.090],
    ["M7", 369.900, 22.090], ["M7", 375.300, 22.090], ["M7", 380.700, 22.090], ["M7", 386.100, 22.090],
    ["M7", 391.500, 22.090], ["M7", 396.900, 22.090], ["M7", 402.300, 22.090], ["M7", 407.700, 22.090],
    ["M7", 413.100, 22.090], ["M7", 418.500, 22.090], ["M7", 423.900, 22.090], ["M7", 429.300, 22.090],
    ["M7", 434.700, 22.090], ["M7", 440.100, 22.090], ["M7", 445.500, 22.090], ["M7", 450.900, 22.090],
    ["M7", 456.300, 22.090], ["M7", 461.700, 22.090], ["M7", 467.100, 22.090], ["M7", 472.500, 22.090],
    ["M7", 477.900, 22.090], ["M7", 483.300, 22.090], ["M7", 488.700, 22.090], ["M7", 494.100, 22.090],
    ["M7", 499.500, 22.090], ["M7", 504.900, 22.090], ["M7", 510.300, 22.090], ["M7", 515.700, 22.090],
    ["M7", 521.100, 22.090], ["M7", 526.500, 22.090], ["M7", 531.900, 22.090], ["M7", 537.300, 22.090],
    ["M7", 542.700, 22.090], ["M7", 548.100, 22.090], ["M7", 553.500, 22.090], ["M7", 558.900, 22.090],
    ["M7", 564.300, 22.090], ["M7", 569.700, 22.090], ["M7", 575.100, 22.090], ["M7", 580.500, 22.090],
    ["M7", 585.900, 22.090], ["M7", 591.300, 22.090], ["M7", 596.700, 22.090], ["M7", 602.100, 22.090],
    ["M7", 607.500, 22.090], ["M7", 612.900, 22.090], ["M7", 618.300, 22.090], ["M7", 623.700, 22.090],
    ["M7", 629.100, 22.090], ["M7", 634.500, 22.090], ["M7", 639.900, 22.090], ["M7", 645.300, 22.090],
    ["M7", 650.700, 22.090], ["M7", 656.100, 22.090], ["M7", 661.500, 22.090], ["M7", 666.900, 22.090],
    ["M7", 672.300, 22.090], ["M7", 677.700, 22.090], ["M7", 683.100, 22.090], ["M7", 688.500, 22.090],
    ["M7", 693.900, 22.090], ["M7", 699.300, 22.090], ["M7", 704.700, 22.090], ["M7", 710.100, 22.090],
    ["M7", 715.500, 22.090], ["M7", 720.900, 22.090], ["M7", 726.300, 22.090], ["M7", 731.700, 22.090],
    ["M7", 737.100, 22.090], ["M7", 742.500, 22.090], ["M7", 747.900, 22.090], ["M7", 753.300, 22.090],
    ["M7", 758.700, 22.090], ["M7", 764.100, 22.090], ["M7", 769.500, 22.090], ["M7", 774.900, 22.090],
    ["M7", 780.300, 22.090], ["M7", 785.700, 22.090], ["M7", 791.100, 22.090], ["M7", 796.500, 22.090],
    ["M7", 801.900, 22.090], ["M7", 807.300, 22.090], ["M7", 812.700, 22.090], ["M7", 818.100, 22.090],
    ["M7", 823.500, 22.090], ["M7", 828.900, 22.090], ["M7", 834.300, 22.090], ["M7", 839.700, 22.090],
    ["M7", 845.100, 22.090], ["M7", 850.500, 22.090], ["M7", 855.900, 22.090], ["M7", 861.300, 22.090],
    ["M7", 2.700, 72.090], ["M7", 8.100, 72.090], ["M7", 13.500, 72.090], ["M7", 18.900, 72.090],
    ["M7", 24.300, 72.090], ["M7", 29.700, 72.090], ["M7", 35.100, 72.090], ["M7", 40.500, 72.090],
    ["M7", 45.900, 72.090], ["M7", 51.300, 72.090], ["M7", 56.700, 72.090], ["M7", 62.100, 72.090],
    ["M7", 67.500, 72.090], ["M7", 72.900, 72.090], ["M7", 78.300, 72.090], ["M7", 83.700, 72.090],
    ["M7", 89.100, 72.090], ["M7", 94.500, 72.090], ["M7", 99.900, 72.090], ["M7", 105.300, 72.090],
    ["M7", 110.700, 72.090], ["M7", 116.100, 72.090], ["M7", 121.500, 72.090], ["M7", 126.900, 72.090],
    ["M7", 132.300, 72.090], ["M7", 137.700, 72.090], ["M7", 143.100, 72.090], ["M7", 148.500, 72.090],
    ["M7", 153.900, 72.090], ["M7", 159.300, 72.090], ["M7", 164.700, 72.090], ["M7", 170.100, 72.090],
    ["M7", 175.500, 72.090], ["M7", 180.900, 72.090], ["M7", 186.300, 72.090], ["M7", 191.700, 72.090],
    ["M7", 197.100, 72.090], ["M7", 202.500, 72.090], ["M7", 207.900, 72.090], ["M7", 213.300, 72.090],
    ["M7", 218.700, 72.090], ["M7", 224.100, 72.090], ["M7", 229.500, 72.090], ["M7", 234.900, 72.090],
    ["M7", 240.300, 72.090], ["M7", 245.700, 72.090], ["M7", 251.100, 72.090], ["M7", 256.500, 72.090],
    ["M7", 261.900, 72.090], ["M7", 267.300, 72.090], ["M7", 272.700, 72.090], ["M7", 278.100, 72.090],
    ["M7", 283.500, 72.090], ["M7", 288.900, 72.090], ["M7", 294.300, 72.090], ["M7", 299.700, 72.090],
    ["M7", 305.100, 72.090], ["M7", 310.500, 72.090], ["M7", 315.900, 72.090], ["M7", 321.300, 72.090],
    ["M7", 326.700, 72.090], ["M7", 332.100, 72.090], ["M7", 337.500, 72.090], ["M7", 342.900, 72.090],
    ["M7", 348.300, 72.090], ["M7", 353.700, 72.090], ["M7", 359.100, 72.090], ["M7", 364.500, 72.090],
    ["M7", 369.900, 72.090], ["M7", 375.300, 72.090], ["M7", 380.700, 72.090], ["M7", 386.100, 72.090],
    ["M7", 391.500, 72.090], ["M7", 396.900, 72.090], ["M7", 402.300, 72.090], ["M7", 407.700, 72.090],
    ["M7", 413.100, 72.090], ["M7", 418.500, 72.090], ["M7", 423.900, 72.090], ["M7", 429.300, 72.090],
    ["M7", 434.700, 72.090], ["M7", 440.100, 72.090], ["M7", 445.500, 72.090], ["M7", 450.900, 72.090],
    ["M7", 456.300, 72.090], ["M7", 461.700, 72.090], ["M7", 467.100, 72.090], ["M7", 472.500, 72.090],
    ["M7", 477.900, 72.090], ["M7", 483.300, 72.090], ["M7", 488.700, 72.090], ["M7", 494.100, 72.090],
    ["M7", 499.500, 72.090], ["M7", 504.900, 72.090], ["M7", 510.300, 72.090], ["M7", 515.700, 72.090],
    ["M7", 521.100, 72.090], ["M7", 526.500, 72.090], ["M7", 531.900, 72.090], ["M7", 537.300, 72.090],
    ["M7", 542.700, 72.090], ["M7", 548.100, 72.090], ["M7", 553.500, 72.090], ["M7", 558.900, 72.090],
    ["M7", 564.300, 72.090], ["M7", 569.700, 72.090], ["M7", 575.100, 72.090], ["M7", 580.500, 72.090],
    ["M7", 585.900, 72.090], ["M7", 591.300, 72.090], ["M7", 596.700, 72.090], ["M7", 602.100, 72.090],
    ["M7", 607.500, 72.090], ["M7", 612.900, 72.090], ["M7", 618.300, 72.090], ["M7", 623.700, 72.090],
    ["M7", 629.100, 72.090], ["M7", 634.500, 72.090], ["M7", 639.900, 72.090], ["M7", 645.300, 72.090],
    ["M7", 650.700, 72.090], ["M7", 656.100, 72.090], ["M7", 661.500, 72.090], ["M7", 666.900, 72.090],
    ["M7", 672.300, 72.090], ["M7", 677.700, 72.090], ["M7", 683.100, 72.090], ["M7", 688.500, 72.090],
    ["M7", 693.900, 72.090], ["M7", 699.300, 72.090], ["M7", 704.700, 72.090], ["M7", 710.100, 72.090],
    ["M7", 715.500, 72.090], ["M7", 720.900, 72.090], ["M7", 726.300, 72.090], ["M7", 731.700, 72.090],
    ["M7", 737.100, 72.090], ["M7", 742.500, 72.090], ["M7", 747.900, 72.090], ["M7", 753.300, 72.090],
    ["M7", 758.700, 72.090], ["M7", 764.100, 72.090], ["M7", 769.500, 72.090], ["M7", 774.900, 72.090],
    ["M7", 780.300, 72.090], ["M7", 785.700, 72.090], ["M7", 791.100, 72.090], ["M7", 796.500, 72.090],
    ["M7", 801.900, 72.090], ["M7", 807.300, 72.090], ["M7", 812.700, 72.090], ["M7", 818.100, 72.090],
    ["M7", 823.500, 72.090], ["M7", 828.900, 72.090], ["M7", 834.300, 72.090], ["M7", 839.700, 72.090],
    ["M7", 845.100, 72.090], ["M7", 850.500, 72.090], ["M7", 855.900, 72.090], ["M7", 861.300, 72.090],
    ["M7", 2.700, 122.090], ["M7", 8.100, 122.090], ["M7", 13.500, 122.090], ["M7", 18.900, 122.090],
    ["M7", 24.300, 122.090], ["M7", 29.700, 122.090], ["M7", 35.100, 122.090], ["M7", 40.500, 122.090],
    ["M7", 45.900, 122.090], ["M7", 51.300, 122.090], ["M7", 56.700, 122.090], ["M7", 62.100, 122.090],
    ["M7", 67.500, 122.090], ["M7", 72.900, 122.090], ["M7", 78.300, 122.090], ["M7", 83.700, 122.090],
    ["M7", 89.100, 122.090], ["M7", 94.500, 122.090], ["M7", 99.900, 122.090], ["M7", 105.300, 122.090],
    ["M7", 110.700, 122.090], ["M7", 116.100, 122.090], ["M7", 121.500, 122.090], ["M7", 126.900, 122.090],
    ["M7", 132.300, 122.090], ["M7", 137.700, 122.090], ["M7", 143.100, 122.090], ["M7", 148.500, 122.090],
    ["M7", 153.900, 122.090], ["M7", 159.300, 122.090], ["M7", 164.700, 122.090], ["M7", 170.100, 122.090],
    ["M7", 175.500, 122.090], ["M7", 180.900, 122.090], ["M7", 186.300, 122.090], ["M7", 191.700, 122.090],
    ["M7", 197.100, 122.090], ["M7", 202.500, 122.090], ["M7", 207.900, 122.090], ["M7", 213.300, 122.090],
    ["M7", 218.700, 122.090], ["M7", 224.100, 122.090], ["M7", 229.500, 122.090], ["M7", 234.900, 122.090],
    ["M7", 240.300, 122.090], ["M7", 245.700, 122.090], ["M7", 251.100, 122.090], ["M7", 256.500, 122.090],
    ["M7", 261.900, 122.090], ["M7", 267.300, 122.090], ["M7", 272.700, 122.090], ["M7", 278.100, 122.090],
    ["M7", 283.500, 122.090], ["M7", 288.900, 122.090], ["M7", 294.300, 122.090], ["M7", 299.700, 122.090],
    ["M7", 305.100, 122.090], ["M7", 310.500, 122.090], ["M7", 315.900, 122.090], ["M7", 321.300, 122.090],
    ["M7", 326.700, 122.090], ["M7", 332.100, 122.090], ["M7", 337.500, 122.090], ["M7", 342.900, 122.090],
    ["M7", 348.300, 122.090], ["M7", 353.700, 122.090], ["M7", 359.100, 122.090], ["M7", 364.500, 122.090],
    ["M7", 369.900, 122.090], ["M7", 375.300, 122.090], ["M7", 380.700, 122.090], ["M7", 386.100, 122.090],
    ["M7", 391.500, 122.090], ["M7", 396.900, 122.090], ["M7", 402.300, 122.090], ["M7", 407.700, 122.090],
    ["M7", 413.100, 122.090], ["M7", 418.500, 122.090], ["M7", 423.900, 122.090], ["M7", 429.300, 122.090],
    ["M7", 434.700, 122.090], ["M7", 440.100, 122.090], ["M7", 445.500, 122.090], ["M7", 450.900, 122.090],
    ["M7", 456.300, 122.090], ["M7", 461.700, 122.090], ["M7", 467.100, 122.090], ["M7", 472.500, 122.090],
    ["M7", 477.900, 122.090], ["M7", 483.300, 122.090], ["M7", 488.700, 122.090], ["M7", 494.100, 122.090],
    ["M7", 499.500, 122.090], ["M7", 504.900, 122.090], ["M7", 510.300, 122.090], ["M7", 515.700, 122.090],
    ["M7", 521.100, 122.090], ["M7", 526.500, 122.090], ["M7", 531.900, 122.090], ["M7", 537.300, 122.090],
    ["M7", 542.700, 122.090], ["M7", 548.100, 122.090], ["M7", 553.500, 122.090], ["M7", 558.900, 122.090],
    ["M7", 564.300, 122.090], ["M7", 569.700, 122.090], ["M7", 575.100, 122.090], ["M7", 580.500, 122.090],
    ["M7", 585.900, 122.090], ["M7", 591.300, 122.090], ["M7", 596.700, 122.090], ["M7", 602.100, 122.090],
    ["M7", 607.500, 122.090], ["M7", 612.900, 122.090], ["M7", 618.300, 122.090], ["M7", 623.700, 122.090],
    ["M7", 629.100, 122.090], ["M7", 634.500, 122.090], ["M7", 639.900, 122.090], ["M7", 645.300, 122.090],
    ["M7", 650.700, 122.090], ["M7", 656.100, 122.090], ["M7", 661.500, 122.090], ["M7", 666.900, 122.090],
    ["M7", 672.300, 122.090], ["M7", 677.700, 122.090], ["M7", 683.100, 122.090], ["M7", 688.500, 122.090],
    ["M7", 693.900, 122.090], ["M7", 699.300, 122.090], ["M7", 704.700, 122.090], ["M7", 710.100, 122.090],
    ["M7", 715.500, 122.090], ["M7", 720.900, 122.090], ["M7", 726.300, 122.090], ["M7", 731.700, 122.090],
    ["M7", 737.100, 122.090], ["M7", 742.500, 122.090], ["M7", 747.900, 122.090], ["M7", 753.300, 122.090],
    ["M7", 758.700, 122.090], ["M7", 764.100, 122.090], ["M7", 769.500, 122.090], ["M7", 774.900, 122.090],
    ["M7", 780.300, 122.090], ["M7", 785.700, 122.090], ["M7", 791.100, 122.090], ["M7", 796.500, 122.090],
    ["M7", 801.900, 122.090], ["M7", 807.300, 122.090], ["M7", 812.700, 122.090], ["M7", 818.100, 122.090],
    ["M7", 823.500, 122.090], ["M7", 828.900, 122.090], ["M7", 834.300, 122.090], ["M7", 839.700, 122.090],
    ["M7", 845.100, 122.090], ["M7", 850.500, 122.090], ["M7", 855.900, 122.090], ["M7", 861.300, 122.090],
]
