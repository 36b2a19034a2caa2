# Netlist whose root clock gate never closes

# tie the root gate's enable high
/\\u_root_gate\.u_cell /,/;/s/\.GATE([^)]*)/.GATE(1'b1)/
