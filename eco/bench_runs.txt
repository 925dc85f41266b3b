# bench runs of release 1.2, one a line
+test=workload
+test=traffic +seed=1
+test=traffic +seed=2
+test=config
+test=reset_alone
+test=reset_sweep
+test=lane3_reset
+test=core_reset_edge
+test=response_burst
+test=skew_align
+test=meeting
+test=model_cases
