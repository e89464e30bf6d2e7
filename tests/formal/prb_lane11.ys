read_slang --top fhr_prb_path --single-unit ../../rtl/fhr_extract_prb_align.sv ../../rtl/fhr_extract_decompress.sv fhr_prb_path.sv
proc
flatten
memory
opt_clean
rename fhr_prb_path gold
design -stash gold

read_slang --top fhr_prb_path --single-unit ../../rtl/fhr_extract_prb_align.sv ../../rtl/fhr_extract_decompress.sv fhr_prb_path.sv
proc
flatten
memory
opt_clean
rename fhr_prb_path gate

# Subtractor that gives lane 11 its byte index
rename -enumerate -pattern mutant_% w:u_prb_align.g_lane?11?.index %ci1 t:$sub %i
