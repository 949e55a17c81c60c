// =============================================================================
// prach_model_tb.f : file list of the model self-check
// =============================================================================
rtl/prach_tables_pkg.sv
model/prach_model_pkg.sv
tests/unit/prach_model_tb.sv
