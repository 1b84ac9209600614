+incdir+rtl
-y rtl
tests/models/icg_model.v
rtl/tce_tile.v
tests/unit/tce_tile/tb_tce_tile.sv
