# Synthesis of shun_top

read_slang -D SYNTHESIS flow/ecp5_cells.sv -f flow/files.f --top shun_top
hierarchy -check -top shun_top
synth_ecp5 -nowidelut -top shun_top
