# ----------------------------------------------------------------------
# zcr_banks_256x64.toml
# Design description of the product on 256x64 banks
# ----------------------------------------------------------------------

design = "design_zcr_sram64.json"

# The project's model of the SRAM macro, which the testbench also uses
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
