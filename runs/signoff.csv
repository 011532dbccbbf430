name,figure,value
eufaula_doa,bench_detection_cycles,24566
eufaula_doa,bench_lanes,2
eufaula_doa,cell_area_um2,14766.1
eufaula_doa,core_area_um2,33451.9
eufaula_doa,cycles_per_detection_at_3_lanes,16377.3
eufaula_doa,die_area_um2,34295.8
eufaula_doa,die_aspect_ratio,2
eufaula_doa,excepted_endpoints,0
eufaula_doa,exceptions,1
eufaula_doa,hold_slack_ns,0.005923
eufaula_doa,period_ns,0.938
eufaula_doa,power_mw,79.1265
eufaula_doa,setup_slack_ns,0.005137
eufaula_doa,synth_cells,105760
eufaula_doa,timed_endpoints,61708
eufaula_doa,wire_length_um,735949
eufaula_doa-eco1,bench_detection_cycles,24566
eufaula_doa-eco1,bench_lanes,2
eufaula_doa-eco1,cell_area_um2,14782.1
eufaula_doa-eco1,core_area_um2,33451.9
eufaula_doa-eco1,cycles_per_detection_at_3_lanes,16377.3
eufaula_doa-eco1,die_area_um2,34295.8
eufaula_doa-eco1,die_aspect_ratio,2
eufaula_doa-eco1,excepted_endpoints,0
eufaula_doa-eco1,exceptions,1
eufaula_doa-eco1,hold_slack_ns,0.006279
eufaula_doa-eco1,period_ns,0.938
eufaula_doa-eco1,power_mw,79.1416
eufaula_doa-eco1,setup_slack_ns,0.004025
eufaula_doa-eco1,synth_cells,105782
eufaula_doa-eco1,timed_endpoints,61819
eufaula_doa-eco1,wire_length_um,738419
eufaula_doa-eco2,bench_detection_cycles,24566
eufaula_doa-eco2,bench_lanes,2
eufaula_doa-eco2,cell_area_um2,14956.4
eufaula_doa-eco2,core_area_um2,33451.9
eufaula_doa-eco2,cycles_per_detection_at_3_lanes,16377.3
eufaula_doa-eco2,die_area_um2,34295.8
eufaula_doa-eco2,die_aspect_ratio,2
eufaula_doa-eco2,excepted_endpoints,0
eufaula_doa-eco2,exceptions,1
eufaula_doa-eco2,hold_slack_ns,0.005955
eufaula_doa-eco2,period_ns,0.938
eufaula_doa-eco2,power_mw,79.2594
eufaula_doa-eco2,setup_slack_ns,0.002517
eufaula_doa-eco2,synth_cells,105640
eufaula_doa-eco2,timed_endpoints,62179
eufaula_doa-eco2,wire_length_um,741200
eufaula_doa-spares,bench_detection_cycles,24566
eufaula_doa-spares,bench_lanes,2
eufaula_doa-spares,cell_area_um2,14956.4
eufaula_doa-spares,core_area_um2,33451.9
eufaula_doa-spares,cycles_per_detection_at_3_lanes,16377.3
eufaula_doa-spares,die_area_um2,34295.8
eufaula_doa-spares,die_aspect_ratio,2
eufaula_doa-spares,excepted_endpoints,0
eufaula_doa-spares,exceptions,1
eufaula_doa-spares,hold_slack_ns,0.005944
eufaula_doa-spares,period_ns,0.938
eufaula_doa-spares,power_mw,79.2591
eufaula_doa-spares,setup_slack_ns,0.002517
eufaula_doa-spares,synth_cells,105782
eufaula_doa-spares,timed_endpoints,62179
eufaula_doa-spares,wire_length_um,740878
