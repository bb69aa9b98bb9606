name,figure,value
bauska-base,bench_line_cycles,2
bauska-base,bench_rd_rsp_cycles,4
bauska-base,bench_req_cmd_cycles,5
bauska-base,cell_area_um2,10590.5
bauska-base,core_area_um2,34989.1
bauska-base,die_area_um2,36796.8
bauska-base,excepted_endpoints,312
bauska-base,exceptions,10
bauska-base,hold_slack_ns,0.004836
bauska-base,max_delays_ns,0.938
bauska-base,period_ns,0.938
bauska-base,power_mw,61.0971
bauska-base,setup_slack_ns,0.00501
bauska-base,synth_cells,65154
bauska-base,timed_endpoints,45811
bauska-base,wire_length_um,794409
bauska-final,bench_line_cycles,2
bauska-final,bench_rd_rsp_cycles,4
bauska-final,bench_req_cmd_cycles,5
bauska-final,bench_scrub_demand_delay_cycles,0
bauska-final,cell_area_um2,11758.8
bauska-final,core_area_um2,34989.1
bauska-final,die_area_um2,36796.8
bauska-final,excepted_endpoints,312
bauska-final,exceptions,10
bauska-final,hold_slack_ns,0.002528
bauska-final,max_delays_ns,0.938
bauska-final,period_ns,0.938
bauska-final,power_mw,62.0599
bauska-final,setup_slack_ns,0.007443
bauska-final,synth_cells,73791
bauska-final,timed_endpoints,49591
bauska-final,wire_length_um,875209
