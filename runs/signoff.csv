name,figure,value
bauska-base,bench_line_cycles,2
bauska-base,bench_rd_rsp_cycles,4
bauska-base,bench_req_cmd_cycles,5
bauska-base,cell_area_um2,10434.6
bauska-base,core_area_um2,34989.1
bauska-base,die_area_um2,36796.8
bauska-base,excepted_endpoints,312
bauska-base,exceptions,10
bauska-base,hold_slack_ns,0.005634
bauska-base,max_delays_ns,0.938
bauska-base,period_ns,0.938
bauska-base,power_mw,60.7272
bauska-base,setup_slack_ns,0.005556
bauska-base,synth_cells,64399
bauska-base,timed_endpoints,45731
bauska-base,wire_length_um,794746
