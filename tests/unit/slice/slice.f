sram/fakeregfile_128x64.sv
sram/fakeram7_128x64.sv
rtl/common/cfe_regfile_128x64.sv
rtl/common/cfe_ram_128x64.sv
rtl/slice/cfe_isr_table.sv
rtl/slice/cfe_isr.sv
rtl/slice/cfe_scale_update.sv
rtl/slice/cfe_cholesky.sv
rtl/slice/cfe_landing.sv
rtl/slice/cfe_gram_lane.sv
rtl/slice/cfe_block_scale.sv
rtl/slice/cfe_gram.sv
rtl/slice/cfe_factor_banks.sv
rtl/slice/cfe_factor_port.sv
rtl/slice/cfe_slice.sv
tests/unit/slice/tb_cfe_slice.sv
