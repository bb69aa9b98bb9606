# base revision: the read-to-response bound over every run of the bench, not only the
# workload's (bench_max_ takes the worst run)
[[goal]]
figure = "bench_max_rd_rsp_cycles"
max = 6
