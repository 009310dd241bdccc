name,figure,value
belfry_cpd,bench_boundary_rows_per_kcycle,1000
belfry_cpd,bench_rows_per_kcycle,1000
belfry_cpd,cell_area_um2,13860.3
belfry_cpd,core_area_um2,34414.6
belfry_cpd,die_area_um2,36068.6
belfry_cpd,excepted_endpoints,268
belfry_cpd,exceptions,12
belfry_cpd,hold_slack_ns,0.014111
belfry_cpd,max_delays_ns,3.409
belfry_cpd,period_ns,0.909
belfry_cpd,power_mw,83.3522
belfry_cpd,setup_slack_ns,0.028636
belfry_cpd,synth_cells,58850
belfry_cpd,timed_endpoints,60538
belfry_cpd,wire_length_um,551123
belfry_cpd_eco2,bench_boundary_rows_per_kcycle,1000
belfry_cpd_eco2,bench_rows_per_kcycle,1000
belfry_cpd_eco2,cell_area_um2,13760.4
belfry_cpd_eco2,core_area_um2,34414.6
belfry_cpd_eco2,die_area_um2,36068.6
belfry_cpd_eco2,excepted_endpoints,268
belfry_cpd_eco2,exceptions,12
belfry_cpd_eco2,hold_slack_ns,0.018689
belfry_cpd_eco2,max_delays_ns,3.409
belfry_cpd_eco2,period_ns,0.909
belfry_cpd_eco2,power_mw,84.3888
belfry_cpd_eco2,setup_slack_ns,0.036425
belfry_cpd_eco2,synth_cells,58208
belfry_cpd_eco2,timed_endpoints,57398
belfry_cpd_eco2,wire_length_um,535574
