name,figure,value
belfry_cpd,bench_boundary_rows_per_kcycle,1000
belfry_cpd,bench_rows_per_kcycle,1000
belfry_cpd,cell_area_um2,13453.1
belfry_cpd,core_area_um2,34414.6
belfry_cpd,die_area_um2,36068.6
belfry_cpd,excepted_endpoints,268
belfry_cpd,exceptions,12
belfry_cpd,hold_slack_ns,0.016791
belfry_cpd,max_delays_ns,3.409
belfry_cpd,period_ns,0.909
belfry_cpd,power_mw,84.3769
belfry_cpd,setup_slack_ns,0.038013
belfry_cpd,synth_cells,55878
belfry_cpd,timed_endpoints,57302
belfry_cpd,wire_length_um,523325
