run,netlist_cells,stage,wns_ns,tns_ns,hold_ns,overflow,drc,die_mm2,cell_area_um2,record
place-01,71296,detailed placement,-8.813,-2473.526,0.521,0.0969,,4.727,,region_membership.rst
place-02,69211,detailed placement,-0.506,-1.808,0.574,,,4.727,,
place-03,69531,detailed placement,-2.821,-59.420,0.519,0.1858,,4.727,,phase_array_names.rst
place-04,69531,detailed placement,-0.178,-0.178,0.557,0.1219,,4.727,,phase_array_names.rst
place-05,69531,detailed placement,0.147,0.000,0.578,0.1219,,4.727,926451,
place-06,69573,detailed placement,0.077,0.000,0.542,0.1012,,4.727,927821,
