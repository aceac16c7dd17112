tb/sg13g2_cells.sv
tb/rlb_ref.sv
tb/rlb_cores.sv
tb/rlb_axi_mem.sv
tb/rlb_apb_driver.sv
tb/rlb_tb.sv
