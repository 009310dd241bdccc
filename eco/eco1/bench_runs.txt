+test=widths
+test=interleave +then=groups
+test=errors
+test=stall
+test=reset_core
+test=reset_fabric
+test=apply
+test=workload
+test=ahb
+test=interleave +seed=2
+test=reset_core +seed=3 +case=groups +then=page_turns,long_count
+test=boundary
