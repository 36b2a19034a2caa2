# One result stream pin moved up to TopMetal2 in the abstract
# sed -f moved_pin.sed build/flow/views/tdi.lef > CASE/tdi.lef, then VIEW_LEF=CASE/tdi.lef scripts/view_check
/^  PIN m_axis_tdata\[0\]$/,/^  END m_axis_tdata\[0\]$/s/LAYER Metal3 ;/LAYER TopMetal2 ;/
