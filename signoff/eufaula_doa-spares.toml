include = "signoff/eufaula_doa.limits.toml"
name = "eufaula_doa-spares"
design = "eco/design.json"

# 106,000 cells and ten memories: every tool gets three times its default time
patience = 3

[vars]
layout_odb = "build/spares/flow/6_final.odb"
layout_gds = "build/spares/flow/6_final.gds"

[files]
synth = "build/eco1/1_synth.v"
odb = "$layout_odb"
gds = "$layout_gds"

# The routed block of release 1.1 is the start. Only the spares, their tie
# cells and the buffers on their scan inputs are new, and the spare
# registers are new sinks of the tree.
[frozen]
start = "build/eco1/flow/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "spare_*",
  # registers whose scan input now comes from a spare register
  "_193321_", "_193355_", "g_lane[0].u_lane.product_carry_q[93]", "g_lane[0].u_lane.product_sum_q[12]",
  "g_lane[0].u_lane.total_im[16]", "g_lane[0].u_lane.total_im[31]", "g_lane[0].u_lane.x_q[0]",
  "g_lane[0].u_lane.x_q[6]", "g_lane[1].u_lane.product_sum_q[114]", "g_lane[1].u_lane.product_sum_q[52]",
  "g_lane[1].u_lane.product_sum_q[53]", "g_lane[1].u_lane.result_im[20]", "g_lane[1].u_lane.result_re[17]",
  "g_lane[1].u_lane.rounded_im[8]", "g_lane[1].u_lane.x_q[36]", "g_lane[1].u_lane.x_q[49]", "u_cordic.first_y[8]",
  "u_cordic.g_iteration[10].y[7]", "u_cordic.g_iteration[12].x[8]", "u_cordic.g_iteration[13].y[10]",
  "u_cordic.g_iteration[19].y[6]", "u_cordic.g_iteration[20].x[3]", "u_cordic.g_iteration[24].y[4]",
  "u_cordic.g_iteration[25].x[4]", "u_cordic.g_iteration[27].x[7]", "u_cordic.g_iteration[27].y[11]",
  "u_cordic.g_iteration[2].x[22]", "u_cordic.g_iteration[30].y[17]", "u_cordic.g_iteration[4].z[10]",
  "u_cordic.g_iteration[5].y[10]", "u_cordic.g_iteration[5].z[11]", "u_cordic.g_iteration[6].x[8]",
  "u_cordic.g_iteration[9].x[10]", "u_cordic.last_y[0]", "u_cordic.start_x[27]", "u_cordic.start_x[28]",
  "u_covariance.add_lag[0]", "u_covariance.current[146]", "u_covariance.current[23]", "u_covariance.current[7]",
  "u_covariance.lag_weight[123]", "u_covariance.lag_weight[184]", "u_covariance.lag_weight[189]",
  "u_covariance.lag_weight[24]", "u_covariance.lag_weight[270]", "u_covariance.map_word[14]", "u_covariance.shadow[202]",
  "u_covariance.weight_index[4]", "u_ingest.lagmap_write_address[3]", "u_ingest.read_bank_q", "u_ingest.steer_write_data[22]",
  "u_ingest.steer_write_data[23]", "u_ingest.steer_write_data[53]", "u_ingest.steer_write_data[60]",
  "u_jacobi.angle_table[133]", "u_jacobi.angle_table[134]", "u_jacobi.angle_table[184]", "u_jacobi.angle_table[219]",
  "u_jacobi.angle_table[266]", "u_jacobi.angle_table[282]", "u_jacobi.angle_table[557]", "u_jacobi.angle_table[570]",
  "u_jacobi.cordic_d[15]", "u_jacobi.cordic_d[16]", "u_jacobi.eigen_sum[31]", "u_jacobi.eigen_value[22]",
  "u_jacobi.hold_q[26]", "u_jacobi.hold_q[89]", "u_jacobi.late_context[19]", "u_jacobi.slot_p[93]",
  "u_jacobi.slot_q[40]", "u_jacobi.sum_valid", "u_lag_gather.g_accumulator[0].u_accumulator.sum_re[16]",
  "u_lag_gather.g_accumulator[0].u_accumulator.sum_re[32]", "u_lag_gather.g_accumulator[5].u_accumulator.sum_im[6]",
  "u_lag_gather.g_accumulator[6].u_accumulator.sum_im[3]", "u_lag_gather.g_accumulator[7].u_accumulator.sum_re[30]",
  "u_lag_gather.g_accumulator[8].u_accumulator.sum_im[18]", "u_lag_gather.g_accumulator[8].u_accumulator.sum_im[19]",
  "u_lag_gather.g_accumulator[8].u_accumulator.sum_im[35]", "u_lag_gather.g_accumulator[8].u_accumulator.sum_re[0]",
  "u_lag_gather.g_accumulator[8].u_accumulator.sum_re[16]", "u_lag_gather.g_accumulator[8].u_accumulator.sum_re[1]",
  "u_lag_gather.g_accumulator[9].u_accumulator.sum_im[36]", "u_lag_gather.hit[2]", "u_matrix_build.init_w_data[32]",
  "u_matrix_build.init_w_data[48]", "u_matrix_build.largest_times_36[58]", "u_matrix_build.partial_carry[38]",
  "u_matrix_build.partial_sum[33]", "u_matrix_build.product[8]", "u_matrix_build.running[32]",
  "u_matrix_build.running[8]", "u_result.g_kept[3].g_bank[0].previous_depth[11]", "u_result.g_kept[3].g_bank[1].previous_bin[6]",
  "u_result.header_eigen[43]", "u_result.insert_value[0]", "u_result.kept_value[137]", "u_scan.bin_pipe[2]",
  "u_scan.copy_rank[2]", "u_scan.cycle_pipe[9]", "u_scan.eigenvector[335]", "u_scan.eigenvector[47]",
  "u_scan.eigenvector[489]", "u_scan.eigenvector[610]", "u_scan.eigenvector[689]", "u_scan.eigenvector[796]",
  "u_scan.eigenvector[84]", "u_scan.norm_issued[21]", "u_scan.norm_issued[27]", "u_scan.power_operand[34]",
  "u_scan.power_pipe[2]", "u_scan.steer_low[100]", "u_scan.steer_low[110]", "u_scan.take_current[2]",
  "u_scan.write_data[61]", "u_source_select.rank_value[115]", "u_source_select.rank_value[75]",
  "u_source_select.source_row[11]", "u_source_select.source_row[15]",
]
reason = "release 1.2 adds spare gates, spare scan registers, their tie cells and scan input buffers, all named spare_*, to the routed block of release 1.1. Each spare register is a new sink on an existing clock leaf and a new link in a scan chain, so the 120 registers after them in their chains, listed here, take their scan input from a spare. The scan input is read only with scan_en high, which the functional comparison holds low."

# no cell of release 1.1 may move
[[goal]]
figure = "cells_moved"
max = 0

# The design check refuses a bind in the bench, so the check that every unit
# clock gate is closed while the engine is idle sits in models of the kit's
# gate cells, which keep the cells' Liberty function: the RTL's gate, and the
# one that the final netlist uses.
[sim]
models = ["build/eco1/source/tb/models/ICGx1_ASAP7_75t_L.sv", "build/eco1/source/tb/models/ICGx4_ASAP7_75t_SL.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/eufaula_doa.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/eufaula_doa.sdc"]

# ports that the locked budgets leave out: the clock's driver, the scan ports
# in both modes, and the streams in the shift mode, where they keep their
# functional budgets
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["m_axis_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"
