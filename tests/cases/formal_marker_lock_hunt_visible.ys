rename -enumerate -pattern mutant_% w:u_marker_lock.at_marker %ci3 t:$logic_or %i
mutate -mode const1 -module gate -cell mutant_0 -port B -portbit 0

# Both copies drop the assumption, so the interval can be 0
chformal -assume -remove
design -stash gate
design -load gold
chformal -assume -remove
design -stash gold
design -load gate
