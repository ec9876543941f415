# ---------------------------------------------------------------------------
# handoff_abstract.tcl : the router's abstract of the routed block
# ---------------------------------------------------------------------------
read_db $::env(DATABASE)
write_abstract_lef $::env(ABSTRACT).new
file rename -force $::env(ABSTRACT).new $::env(ABSTRACT)
