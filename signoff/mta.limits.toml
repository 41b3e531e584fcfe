# Tadcaster-MTA, from the specification
kind = "block"
kit = "asap7"
cells = 107000                        # at most 160,000 synthesized cells, twice the 80,000 planned at six lanes

[limits]
ir_drop_pct = 2.4                     # 3% at 1.25 times the virus power; static drop is linear in current

[routing]
top_layer = "M7"                      # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
corner = "SS"                         # 0.63 V, 100 C
# Each SRAM enters the power and IR analysis at the specification's power, accessed every cycle:
# 1.2 mW for a 256x32, 0.6 mW for a 32x46 and 1.5 mW for a 64x64, plus its pins' own switching
# power. The sign-off adds these figures to the internal power of the SRAM's Liberty view and takes
# only figures above zero. The kit's views draw 1.345 pJ at every clock edge whatever their size,
# so the views that the sign-off reads for the SRAMs must give no internal power of their own.
macro_mw = { fakeram7_256x32 = 1.2, fakeregfile_32x46 = 0.6, fakeregfile_64x64 = 1.5 }

[timing]
max_delay_ns = 0.7127                 # one core period bounds the register crossing and the asynchronous core reset

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7127                    # 35 x 40.08 MHz, rounded to 1.4031 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["stub*", "bx_*"]              # receivers across the die
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["cand_*"]                     # adjacent track finder
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["out_*"]                      # global sorter
modes = ["func"]
output_ns = [0.0, 0.290]

[[timing.port]]
name = ["h*"]                         # AHB-Lite
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_pct = [0, 30]
output_pct = [0, 30]

[[goal]]
figure = "bench_min_fits_per_crossing" # sustained and virus runs, six lanes
min = 24

[[goal]]
figure = "bench_max_latency_cycles"    # last input word of a crossing to its out_last, runs without contention
max = 128
