// Block fetch reset proof sources

--top fetch_reset_harness
fetch_reset_harness.sv
vrs_tile.sv
vrs_block_fetch.sv
vrs_clock_gate.sv
clock_gate_model.sv

// Read the tile's other units for their ports alone. The script cuts them,
// so compare_advance, their one output into the block fetch, is free.
vrs_tag_capture.sv
vrs_pair_compare.sv
vrs_group_elect.sv
vrs_request_issue.sv
vrs_group_table.sv
vrs_writeback.sv
--blackboxed-module vrs_tag_capture
--blackboxed-module vrs_pair_compare
--blackboxed-module vrs_group_elect
--blackboxed-module vrs_request_issue
--blackboxed-module vrs_group_table
--blackboxed-module vrs_writeback
