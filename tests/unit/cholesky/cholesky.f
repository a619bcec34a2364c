rtl/slice/cfe_isr_table.sv
rtl/slice/cfe_isr.sv
rtl/slice/cfe_scale_update.sv
rtl/slice/cfe_cholesky.sv
tests/unit/cholesky/cfe_cholesky_tb.sv
