name,figure,value
bauska-base,bench_line_cycles,2
bauska-base,bench_rd_rsp_cycles,4
bauska-base,bench_req_cmd_cycles,5
bauska-base,cell_area_um2,10875.2
bauska-base,core_area_um2,35888.3
bauska-base,die_area_um2,36796.8
bauska-base,excepted_endpoints,312
bauska-base,exceptions,10
bauska-base,hold_slack_ns,0.005088
bauska-base,max_delays_ns,0.938
bauska-base,period_ns,0.938
bauska-base,power_mw,61.5432
bauska-base,setup_slack_ns,-0.033321
bauska-base,synth_cells,67286
bauska-base,timed_endpoints,46421
bauska-base,wire_length_um,861465
bauska-final,bench_line_cycles,2
bauska-final,bench_rd_rsp_cycles,4
bauska-final,bench_req_cmd_cycles,5
bauska-final,bench_scrub_demand_delay_cycles,0
bauska-final,cell_area_um2,12118.6
bauska-final,core_area_um2,35888.3
bauska-final,die_area_um2,36796.8
bauska-final,excepted_endpoints,312
bauska-final,exceptions,10
bauska-final,hold_slack_ns,4.4e-05
bauska-final,max_delays_ns,0.938
bauska-final,period_ns,0.938
bauska-final,power_mw,62.727
bauska-final,setup_slack_ns,0.004569
bauska-final,synth_cells,75975
bauska-final,timed_endpoints,50077
bauska-final,wire_length_um,913090
