include = "signoff/isar_demod.limits.toml"
design = "design.json"
name = "isar_demod-$rev"

[vars]
rev = "base"

# Quiet models with the kit's timing: inputs registered on the rising edge,
# write and read on the falling edge, read data 3 ns after it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
