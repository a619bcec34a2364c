sram/fakeregfile_128x64.sv
sram/fakeram7_128x64.sv
sram/fakeregfile_64x64.sv
sram/fakeram7_256x32.sv
rtl/common/cfe_regfile_128x64.sv
rtl/common/cfe_ram_128x64.sv
rtl/common/cfe_regfile_64x64.sv
rtl/common/cfe_ram_256x32.sv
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
rtl/top/cfe_reset_ctrl.sv
rtl/top/cfe_input_port.sv
rtl/top/cfe_distributor.sv
rtl/top/cfe_noise_port.sv
rtl/top/cfe_status.sv
rtl/top/cfe_axi_slave.sv
rtl/top/cfe_drain.sv
rtl/top/cfe_output_fifo.sv
rtl/top/cfe_output_port.sv
rtl/top/cfe_top.sv
tests/unit/top/tb_cfe_top_smoke.sv
