# Or of am_lock and candidate in at_marker, candidate stuck at 1
rename -enumerate -pattern mutant_% w:u_marker_lock.at_marker %ci3 t:$logic_or %i
mutate -mode const1 -module gate -cell mutant_0 -port B -portbit 0
