# ----------------------------------------------------------------------
# zcr_banks_256x128.toml
# Design description of the products on 256x128 banks
# ----------------------------------------------------------------------

design = "design.json"

# The project's model of the SRAM macro, which the testbench also uses
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
