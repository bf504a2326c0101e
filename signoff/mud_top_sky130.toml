# mud_top on sky130: the reference build, synthesized only, for function and size.
include = "signoff/mud_top_sky130.limits.toml"
design = "designs/mud_top_sky130.json"

[files]
synth = "build/mud_top_sky130/synth/mud_top.v"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
