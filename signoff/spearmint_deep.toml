# Sign-off configuration of release 3.0: release 2.2's function and clock gating with lane buffers of
# 1,024 hits, on release 1.0's die. It carries release 1.0's shared settings with the deep lane buffer's
# macro and the deep build's constraints, whose multicycle covers the two-cycle read of the lane buffers.
include = "signoff/spearmint.limits.toml"
name = "spearmint-deep"
design = "build/deep/design.json"

[vars]
layout = "build/deep/layout"

[files]
synth = "build/deep/synth/spearmint_chip.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# TopMetal2 beside its wide lines (SG13G2 layout rules, TopMetal2, rule TM2.bR), which the kit's deck misses
[decks]
own = ["signoff/rules/topmetal2_wide.drc"]

# Spearmint-TSA specification, Release 3.0
[[goal]]
figure = "power_mw"
max = 50.0

[[goal]]
figure = "bench_lag_hits_lost"
max = 0

[[goal]]
figure = "bench_lag_peak_words"
min = 768
# pads' timing views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/deep/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/deep/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/deep/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deep/shift.sdc"]

# test modes: every port against the 40 ns scan clock, with the tester timing of the specification's
# clocking section (inputs change from 10 ns after an edge and settle by 16 ns)
[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_ns = [10.0, 16.0]
output_ns = [0.0, 16.0]

# power and static drop on the bench's peak workload, over its full-rate span after the lanes join, in the
# run that carries the deep build's sizes
[power]
workload = "+test=workload +lane_depth=1024 +history=16 +mark_spacing=16"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# bond pads in front of each I/O cell, from the flow's platform, with views of our own for a cell that is
# metal only
[[macro]]
name = "bondpad_70x70"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# the layout's views: the flow's platform LEFs, with the I/O cells that the pad ring uses
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]

# The output pads drive the 5 pF board load of the specification, beyond their Liberty limits of 0.7 to
# 2.6 pF and 1.2 ns, which lie below any board load although their tables reach 10 to 30 pF.
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_sync_out/pad",
        "u_pad_flag_lock/pad", "u_pad_flag_alarm/pad", "u_pad_spi_miso/pad"]
reason = "board load of 5 pF on every output, within the pads' own tables"

# scan, inserted in layout
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in layout, and compared in functional mode"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test mode every internal reset is rst_n through the bypass muxes, and the tester changes it only with the clock stopped"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_target.bit_count", "u_core.u_spi_target.shift_in", "u_core.u_spi_target.shift_out",
      "u_core.u_spi_target.frame_read", "u_core.u_spi_target.miso", "u_core.u_spi_target.hold_addr",
      "u_core.u_spi_target.hold_wdata", "u_core.u_spi_target.write_toggle", "u_core.u_spi_target.read_toggle"]
modes = ["func", "bist"]
reason = "the SPI registers have no reset synchronizer, since spi_sclk may be stopped; rst_n (and a high spi_cs_n for the frame logic) is released with spi_sclk idle low, and the first spi_sclk edge comes half a clock period after spi_cs_n falls"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["out_pause"]
reason = "pause from the receiver, asynchronous to the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_lane_in[*].u_hit_fifo.rd_gray", "u_core.g_lane_in[*].u_hit_fifo.wr_gray",
        "u_core.g_lane_in[*].u_lane_rx.drop_gray"]
reason = "Gray-coded FIFO pointers and drop count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_target.read_toggle", "u_core.u_spi_target.write_toggle", "u_core.u_sync_gen.echo_toggle",
        "u_core.u_sync_gen.mark_toggle", "u_core.u_sync_gen.request_toggle"]
reason = "toggles of the SPI and sync-launch handshakes, one change per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.alarm_core", "u_core.lock_core", "u_core.u_reset_ctrl.rd_run", "u_core.u_reset_ctrl.u_rd_level_sync.stable",
        "u_core.u_reset_ctrl.xing_run"]
reason = "status and reset levels that change seldom and are read as levels"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.hold_addr", "u_core.u_spi_target.hold_wdata"]
reason = "held from before the SPI toggle changes until the next frame, and loaded by the core on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_lane_in[*].u_hit_fifo.storage"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_target.read_hold"]
reason = "read data, loaded by the core within four core cycles of the synchronized read toggle and shifted out after the eight dummy bits, at least 800 ns later"
