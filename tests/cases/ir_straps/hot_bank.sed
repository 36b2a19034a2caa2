# Power table with one sum bank drawing 1 W
# sed -f hot_bank.sed build/signoff/tdi/power/instances.tsv > CASE/instances.tsv, then scripts/ir_straps build/flow/eco/tdi.odb CASE/instances.tsv
/^u_splat\.u_lane_r1c0\.u_sum\.u_macro\t/s/[^\t]*$/1.0/
