# both revisions: the read-to-response bound over every run of the bench, not only the
# workload's (bench_max_ takes the worst run). The final's configuration held it only
# through the workload's figure until run 2026-12-25-signoff-k, whose final found the
# pending row for this bound with nothing under it.
[[goal]]
figure = "bench_max_rd_rsp_cycles"
max = 6
