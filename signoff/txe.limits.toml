# ------------------------------------------------------------------
#  txe.limits.toml   Rosefish-TXE sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000                  # ceiling: twice the 80,000-cell plan

[limits]
# 3% per rail at 1.25 times the heaviest load. Static drop is linear
# in load current, so the bar at the workload's own load is 3 / 1.25.
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # supply from bumps on M9

# ------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.6779         # 1.475 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["func"]
period_ns      = 2.0            # 500 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["shift_clk*"]
modes          = ["shift"]
period_ns      = 10.0           # each chain group shifts at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift", "capture"]
period_ns      = 2.5            # 400 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.020]

# ------------------------------------------------------------------
#  Ports, functional mode
# ------------------------------------------------------------------

[[timing.port]]
name      = ["pay_*", "seg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["desc_*", "rtx_*", "dma_*"]
modes     = ["func"]
input_ns  = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ------------------------------------------------------------------
#  Ports, test modes
# ------------------------------------------------------------------

# Every port is a tester port in shift, timed on its group's clock.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Capture pulses all groups on one scan_clk edge, so the tester's
# port timing is held to 40% of that period.
[[timing.port]]
name      = ["*"]
modes     = ["capture"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ------------------------------------------------------------------
#  Throughput and latency, from the testbench's workload run
# ------------------------------------------------------------------

# Egress beats in the 1,000 cycles after the first beat of the
# back-to-back 256-byte segment phase.
[[goal]]
figure = "bench_egress_beats_per_kcycle"
min    = 1000

# Lanes times the mean cycles between segment starts, 64-byte phase.
[[goal]]
figure = "bench_lane_cycles_per_segment"
max    = 16

# Worst retransmit request to first regenerated header beat.
[[goal]]
figure = "bench_retransmit_latency_cycles"
max    = 11

# ------------------------------------------------------------------
#  Outline, frozen with the RTL
# ------------------------------------------------------------------

# The 2:1 die that 63% starting utilization gives at two lanes:
# 348.84 x 174.42 um (core 344.52 x 172.26 um).
[[goal]]
figure = "die_area_um2"
max    = 60845
