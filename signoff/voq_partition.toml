include = "signoff/voq_partition.limits.toml"
name = "voq_partition-$revision"
design = "designs/voq_partition.json"

[vars]
revision = "base"

[files]
synth = "build/flow/voq_partition/synth/voq_partition.v"
def = "build/flow/voq_partition/results/asap7/voq_partition/base/6_final.def"
gds = "build/flow/voq_partition/results/asap7/voq_partition/base/6_final.gds"

# Port budgets of the partition, from the top's budgets and wires
[[mode]]
name = "func"
sdc = ["constraints/voq_partition_func.sdc", "constraints/voq_partition_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_partition_shift.sdc", "constraints/voq_partition_scan.sdc"]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "arr*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dec*"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dep_valid"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dep_data*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dep_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cong_level*"
modes = ["func", "shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "occ_free*"
modes = ["func", "shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "occ_add*"
modes = ["func", "shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "occ_sub*"
modes = ["func", "shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "reg*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "pipe_id*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "init_done"
modes = ["func", "shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]


# Feed points of the IR-drop check: the via stacks at which the top's M7 straps cross the
# partition's M6 supply pins in the top's routed layout, in partition coordinates. The sources
# lines are written by scripts/power_sources.tcl (make power-sources).
[power]
sources.VDD = [["M6", 5.832, 1.977], ["M6", 5.832, 7.377], ["M6", 5.832, 12.777], ["M6", 5.832, 18.177], ["M6", 5.832, 23.577], ["M6", 5.832, 28.977], ["M6", 5.832, 34.377], ["M6", 5.832, 39.777], ["M6", 5.832, 45.177], ["M6", 5.832, 50.577], ["M6", 5.832, 55.977], ["M6", 5.832, 61.377], ["M6", 5.832, 66.777], ["M6", 5.832, 72.177], ["M6", 11.232, 1.977], ["M6", 11.232, 7.377], ["M6", 11.232, 12.777], ["M6", 11.232, 18.177], ["M6", 11.232, 23.577], ["M6", 11.232, 28.977], ["M6", 11.232, 34.377], ["M6", 11.232, 39.777], ["M6", 11.232, 45.177], ["M6", 11.232, 50.577], ["M6", 11.232, 55.977], ["M6", 11.232, 61.377], ["M6", 11.232, 66.777], ["M6", 11.232, 72.177], ["M6", 16.632, 1.977], ["M6", 16.632, 7.377], ["M6", 16.632, 12.777], ["M6", 16.632, 18.177], ["M6", 16.632, 23.577], ["M6", 16.632, 28.977], ["M6", 16.632, 34.377], ["M6", 16.632, 39.777], ["M6", 16.632, 45.177], ["M6", 16.632, 50.577], ["M6", 16.632, 55.977], ["M6", 16.632, 61.377], ["M6", 16.632, 66.777], ["M6", 16.632, 72.177], ["M6", 22.032, 1.977], ["M6", 22.032, 7.377], ["M6", 22.032, 12.777], ["M6", 22.032, 18.177], ["M6", 22.032, 23.577], ["M6", 22.032, 28.977], ["M6", 22.032, 34.377], ["M6", 22.032, 39.777], ["M6", 22.032, 45.177], ["M6", 22.032, 50.577], ["M6", 22.032, 55.977], ["M6", 22.032, 61.377], ["M6", 22.032, 66.777], ["M6", 22.032, 72.177], ["M6", 27.432, 1.977], ["M6", 27.432, 7.377], ["M6", 27.432, 12.777], ["M6", 27.432, 18.177], ["M6", 27.432, 23.577], ["M6", 27.432, 28.977], ["M6", 27.432, 34.377], ["M6", 27.432, 39.777], ["M6", 27.432, 45.177], ["M6", 27.432, 50.577], ["M6", 27.432, 55.977], ["M6", 27.432, 61.377], ["M6", 27.432, 66.777], ["M6", 27.432, 72.177], ["M6", 32.832, 1.977], ["M6", 32.832, 7.377], ["M6", 32.832, 12.777], ["M6", 32.832, 18.177], ["M6", 32.832, 23.577], ["M6", 32.832, 28.977], ["M6", 32.832, 34.377], ["M6", 32.832, 39.777], ["M6", 32.832, 45.177], ["M6", 32.832, 50.577], ["M6", 32.832, 55.977], ["M6", 32.832, 61.377], ["M6", 32.832, 66.777], ["M6", 32.832, 72.177], ["M6", 38.232, 1.977], ["M6", 38.232, 7.377], ["M6", 38.232, 12.777], ["M6", 38.232, 18.177], ["M6", 38.232, 23.577], ["M6", 38.232, 28.977], ["M6", 38.232, 34.377], ["M6", 38.232, 39.777], ["M6", 38.232, 45.177], ["M6", 38.232, 50.577], ["M6", 38.232, 55.977], ["M6", 38.232, 61.377], ["M6", 38.232, 66.777], ["M6", 38.232, 72.177], ["M6", 43.632, 1.977], ["M6", 43.632, 7.377], ["M6", 43.632, 12.777], ["M6", 43.632, 18.177], ["M6", 43.632, 23.577], ["M6", 43.632, 28.977], ["M6", 43.632, 34.377], ["M6", 43.632, 39.777], ["M6", 43.632, 45.177], ["M6", 43.632, 50.577], ["M6", 43.632, 55.977], ["M6", 43.632, 61.377], ["M6", 43.632, 66.777], ["M6", 43.632, 72.177], ["M6", 49.032, 1.977], ["M6", 49.032, 7.377], ["M6", 49.032, 12.777], ["M6", 49.032, 18.177], ["M6", 49.032, 23.577], ["M6", 49.032, 28.977], ["M6", 49.032, 34.377], ["M6", 49.032, 39.777], ["M6", 49.032, 45.177], ["M6", 49.032, 50.577], ["M6", 49.032, 55.977], ["M6", 49.032, 61.377], ["M6", 49.032, 66.777], ["M6", 49.032, 72.177], ["M6", 54.432, 1.977], ["M6", 54.432, 7.377], ["M6", 54.432, 12.777], ["M6", 54.432, 18.177], ["M6", 54.432, 23.577], ["M6", 54.432, 28.977], ["M6", 54.432, 34.377], ["M6", 54.432, 39.777], ["M6", 54.432, 45.177], ["M6", 54.432, 50.577], ["M6", 54.432, 55.977], ["M6", 54.432, 61.377], ["M6", 54.432, 66.777], ["M6", 54.432, 72.177], ["M6", 59.832, 1.977], ["M6", 59.832, 7.377], ["M6", 59.832, 12.777], ["M6", 59.832, 18.177], ["M6", 59.832, 23.577], ["M6", 59.832, 28.977], ["M6", 59.832, 34.377], ["M6", 59.832, 39.777], ["M6", 59.832, 45.177], ["M6", 59.832, 50.577], ["M6", 59.832, 55.977], ["M6", 59.832, 61.377], ["M6", 59.832, 66.777], ["M6", 59.832, 72.177], ["M6", 65.232, 1.977], ["M6", 65.232, 7.377], ["M6", 65.232, 12.777], ["M6", 65.232, 18.177], ["M6", 65.232, 23.577], ["M6", 65.232, 28.977], ["M6", 65.232, 34.377], ["M6", 65.232, 39.777], ["M6", 65.232, 45.177], ["M6", 65.232, 50.577], ["M6", 65.232, 55.977], ["M6", 65.232, 61.377], ["M6", 65.232, 66.777], ["M6", 65.232, 72.177], ["M6", 70.632, 1.977], ["M6", 70.632, 7.377], ["M6", 70.632, 12.777], ["M6", 70.632, 18.177], ["M6", 70.632, 23.577], ["M6", 70.632, 28.977], ["M6", 70.632, 34.377], ["M6", 70.632, 39.777], ["M6", 70.632, 45.177], ["M6", 70.632, 50.577], ["M6", 70.632, 55.977], ["M6", 70.632, 61.377], ["M6", 70.632, 66.777], ["M6", 70.632, 72.177], ["M6", 76.032, 1.977], ["M6", 76.032, 7.377], ["M6", 76.032, 12.777], ["M6", 76.032, 18.177], ["M6", 76.032, 23.577], ["M6", 76.032, 28.977], ["M6", 76.032, 34.377], ["M6", 76.032, 39.777], ["M6", 76.032, 45.177], ["M6", 76.032, 50.577], ["M6", 76.032, 55.977], ["M6", 76.032, 61.377], ["M6", 76.032, 66.777], ["M6", 76.032, 72.177], ["M6", 81.432, 1.977], ["M6", 81.432, 7.377], ["M6", 81.432, 12.777], ["M6", 81.432, 18.177], ["M6", 81.432, 23.577], ["M6", 81.432, 28.977], ["M6", 81.432, 34.377], ["M6", 81.432, 39.777], ["M6", 81.432, 45.177], ["M6", 81.432, 50.577], ["M6", 81.432, 55.977], ["M6", 81.432, 61.377], ["M6", 81.432, 66.777], ["M6", 81.432, 72.177], ["M6", 86.832, 1.977], ["M6", 86.832, 7.377], ["M6", 86.832, 12.777], ["M6", 86.832, 18.177], ["M6", 86.832, 23.577], ["M6", 86.832, 28.977], ["M6", 86.832, 34.377], ["M6", 86.832, 39.777], ["M6", 86.832, 45.177], ["M6", 86.832, 50.577], ["M6", 86.832, 55.977], ["M6", 86.832, 61.377], ["M6", 86.832, 66.777], ["M6", 86.832, 72.177], ["M6", 92.232, 1.977], ["M6", 92.232, 7.377], ["M6", 92.232, 12.777], ["M6", 92.232, 18.177], ["M6", 92.232, 23.577], ["M6", 92.232, 28.977], ["M6", 92.232, 34.377], ["M6", 92.232, 39.777], ["M6", 92.232, 45.177], ["M6", 92.232, 50.577], ["M6", 92.232, 55.977], ["M6", 92.232, 61.377], ["M6", 92.232, 66.777], ["M6", 92.232, 72.177], ["M6", 97.632, 1.977], ["M6", 97.632, 7.377], ["M6", 97.632, 12.777], ["M6", 97.632, 18.177], ["M6", 97.632, 23.577], ["M6", 97.632, 28.977], ["M6", 97.632, 34.377], ["M6", 97.632, 39.777], ["M6", 97.632, 45.177], ["M6", 97.632, 50.577], ["M6", 97.632, 55.977], ["M6", 97.632, 61.377], ["M6", 97.632, 66.777], ["M6", 97.632, 72.177], ["M6", 103.032, 1.977], ["M6", 103.032, 7.377], ["M6", 103.032, 12.777], ["M6", 103.032, 18.177], ["M6", 103.032, 23.577], ["M6", 103.032, 28.977], ["M6", 103.032, 34.377], ["M6", 103.032, 39.777], ["M6", 103.032, 45.177], ["M6", 103.032, 50.577], ["M6", 103.032, 55.977], ["M6", 103.032, 61.377], ["M6", 103.032, 66.777], ["M6", 103.032, 72.177], ["M6", 108.432, 1.977], ["M6", 108.432, 7.377], ["M6", 108.432, 12.777], ["M6", 108.432, 18.177], ["M6", 108.432, 23.577], ["M6", 108.432, 28.977], ["M6", 108.432, 34.377], ["M6", 108.432, 39.777], ["M6", 108.432, 45.177], ["M6", 108.432, 50.577], ["M6", 108.432, 55.977], ["M6", 108.432, 61.377], ["M6", 108.432, 66.777], ["M6", 108.432, 72.177], ["M6", 113.832, 1.977], ["M6", 113.832, 7.377], ["M6", 113.832, 12.777], ["M6", 113.832, 18.177], ["M6", 113.832, 23.577], ["M6", 113.832, 28.977], ["M6", 113.832, 34.377], ["M6", 113.832, 39.777], ["M6", 113.832, 45.177], ["M6", 113.832, 50.577], ["M6", 113.832, 55.977], ["M6", 113.832, 61.377], ["M6", 113.832, 66.777], ["M6", 113.832, 72.177], ["M6", 119.232, 1.977], ["M6", 119.232, 7.377], ["M6", 119.232, 12.777], ["M6", 119.232, 18.177], ["M6", 119.232, 23.577], ["M6", 119.232, 28.977], ["M6", 119.232, 34.377], ["M6", 119.232, 39.777], ["M6", 119.232, 45.177], ["M6", 119.232, 50.577], ["M6", 119.232, 55.977], ["M6", 119.232, 61.377], ["M6", 119.232, 66.777], ["M6", 119.232, 72.177], ["M6", 124.632, 1.977], ["M6", 124.632, 7.377], ["M6", 124.632, 12.777], ["M6", 124.632, 18.177], ["M6", 124.632, 23.577], ["M6", 124.632, 28.977], ["M6", 124.632, 34.377], ["M6", 124.632, 39.777], ["M6", 124.632, 45.177], ["M6", 124.632, 50.577], ["M6", 124.632, 55.977], ["M6", 124.632, 61.377], ["M6", 124.632, 66.777], ["M6", 124.632, 72.177], ["M6", 130.032, 1.977], ["M6", 130.032, 7.377], ["M6", 130.032, 12.777], ["M6", 130.032, 18.177], ["M6", 130.032, 23.577], ["M6", 130.032, 28.977], ["M6", 130.032, 34.377], ["M6", 130.032, 39.777], ["M6", 130.032, 45.177], ["M6", 130.032, 50.577], ["M6", 130.032, 55.977], ["M6", 130.032, 61.377], ["M6", 130.032, 66.777], ["M6", 130.032, 72.177], ["M6", 135.432, 1.977], ["M6", 135.432, 7.377], ["M6", 135.432, 12.777], ["M6", 135.432, 18.177], ["M6", 135.432, 23.577], ["M6", 135.432, 28.977], ["M6", 135.432, 34.377], ["M6", 135.432, 39.777], ["M6", 135.432, 45.177], ["M6", 135.432, 50.577], ["M6", 135.432, 55.977], ["M6", 135.432, 61.377], ["M6", 135.432, 66.777], ["M6", 135.432, 72.177], ["M6", 140.832, 1.977], ["M6", 140.832, 7.377], ["M6", 140.832, 12.777], ["M6", 140.832, 18.177], ["M6", 140.832, 23.577], ["M6", 140.832, 28.977], ["M6", 140.832, 34.377], ["M6", 140.832, 39.777], ["M6", 140.832, 45.177], ["M6", 140.832, 50.577], ["M6", 140.832, 55.977], ["M6", 140.832, 61.377], ["M6", 140.832, 66.777], ["M6", 140.832, 72.177], ["M6", 146.232, 1.977], ["M6", 146.232, 7.377], ["M6", 146.232, 12.777], ["M6", 146.232, 18.177], ["M6", 146.232, 23.577], ["M6", 146.232, 28.977], ["M6", 146.232, 34.377], ["M6", 146.232, 39.777], ["M6", 146.232, 45.177], ["M6", 146.232, 50.577], ["M6", 146.232, 55.977], ["M6", 146.232, 61.377], ["M6", 146.232, 66.777], ["M6", 146.232, 72.177]]
sources.VSS = [["M6", 4.968, 1.593], ["M6", 4.968, 6.993], ["M6", 4.968, 12.393], ["M6", 4.968, 17.793], ["M6", 4.968, 23.193], ["M6", 4.968, 28.593], ["M6", 4.968, 33.993], ["M6", 4.968, 39.393], ["M6", 4.968, 44.793], ["M6", 4.968, 50.193], ["M6", 4.968, 55.593], ["M6", 4.968, 60.993], ["M6", 4.968, 66.393], ["M6", 4.968, 71.793], ["M6", 10.368, 1.593], ["M6", 10.368, 6.993], ["M6", 10.368, 12.393], ["M6", 10.368, 17.793], ["M6", 10.368, 23.193], ["M6", 10.368, 28.593], ["M6", 10.368, 33.993], ["M6", 10.368, 39.393], ["M6", 10.368, 44.793], ["M6", 10.368, 50.193], ["M6", 10.368, 55.593], ["M6", 10.368, 60.993], ["M6", 10.368, 66.393], ["M6", 10.368, 71.793], ["M6", 15.768, 1.593], ["M6", 15.768, 6.993], ["M6", 15.768, 12.393], ["M6", 15.768, 17.793], ["M6", 15.768, 23.193], ["M6", 15.768, 28.593], ["M6", 15.768, 33.993], ["M6", 15.768, 39.393], ["M6", 15.768, 44.793], ["M6", 15.768, 50.193], ["M6", 15.768, 55.593], ["M6", 15.768, 60.993], ["M6", 15.768, 66.393], ["M6", 15.768, 71.793], ["M6", 21.168, 1.593], ["M6", 21.168, 6.993], ["M6", 21.168, 12.393], ["M6", 21.168, 17.793], ["M6", 21.168, 23.193], ["M6", 21.168, 28.593], ["M6", 21.168, 33.993], ["M6", 21.168, 39.393], ["M6", 21.168, 44.793], ["M6", 21.168, 50.193], ["M6", 21.168, 55.593], ["M6", 21.168, 60.993], ["M6", 21.168, 66.393], ["M6", 21.168, 71.793], ["M6", 26.568, 1.593], ["M6", 26.568, 6.993], ["M6", 26.568, 12.393], ["M6", 26.568, 17.793], ["M6", 26.568, 23.193], ["M6", 26.568, 28.593], ["M6", 26.568, 33.993], ["M6", 26.568, 39.393], ["M6", 26.568, 44.793], ["M6", 26.568, 50.193], ["M6", 26.568, 55.593], ["M6", 26.568, 60.993], ["M6", 26.568, 66.393], ["M6", 26.568, 71.793], ["M6", 31.968, 1.593], ["M6", 31.968, 6.993], ["M6", 31.968, 12.393], ["M6", 31.968, 17.793], ["M6", 31.968, 23.193], ["M6", 31.968, 28.593], ["M6", 31.968, 33.993], ["M6", 31.968, 39.393], ["M6", 31.968, 44.793], ["M6", 31.968, 50.193], ["M6", 31.968, 55.593], ["M6", 31.968, 60.993], ["M6", 31.968, 66.393], ["M6", 31.968, 71.793], ["M6", 37.368, 1.593], ["M6", 37.368, 6.993], ["M6", 37.368, 12.393], ["M6", 37.368, 17.793], ["M6", 37.368, 23.193], ["M6", 37.368, 28.593], ["M6", 37.368, 33.993], ["M6", 37.368, 39.393], ["M6", 37.368, 44.793], ["M6", 37.368, 50.193], ["M6", 37.368, 55.593], ["M6", 37.368, 60.993], ["M6", 37.368, 66.393], ["M6", 37.368, 71.793], ["M6", 42.768, 1.593], ["M6", 42.768, 6.993], ["M6", 42.768, 12.393], ["M6", 42.768, 17.793], ["M6", 42.768, 23.193], ["M6", 42.768, 28.593], ["M6", 42.768, 33.993], ["M6", 42.768, 39.393], ["M6", 42.768, 44.793], ["M6", 42.768, 50.193], ["M6", 42.768, 55.593], ["M6", 42.768, 60.993], ["M6", 42.768, 66.393], ["M6", 42.768, 71.793], ["M6", 48.168, 1.593], ["M6", 48.168, 6.993], ["M6", 48.168, 12.393], ["M6", 48.168, 17.793], ["M6", 48.168, 23.193], ["M6", 48.168, 28.593], ["M6", 48.168, 33.993], ["M6", 48.168, 39.393], ["M6", 48.168, 44.793], ["M6", 48.168, 50.193], ["M6", 48.168, 55.593], ["M6", 48.168, 60.993], ["M6", 48.168, 66.393], ["M6", 48.168, 71.793], ["M6", 53.568, 1.593], ["M6", 53.568, 6.993], ["M6", 53.568, 12.393], ["M6", 53.568, 17.793], ["M6", 53.568, 23.193], ["M6", 53.568, 28.593], ["M6", 53.568, 33.993], ["M6", 53.568, 39.393], ["M6", 53.568, 44.793], ["M6", 53.568, 50.193], ["M6", 53.568, 55.593], ["M6", 53.568, 60.993], ["M6", 53.568, 66.393], ["M6", 53.568, 71.793], ["M6", 58.968, 1.593], ["M6", 58.968, 6.993], ["M6", 58.968, 12.393], ["M6", 58.968, 17.793], ["M6", 58.968, 23.193], ["M6", 58.968, 28.593], ["M6", 58.968, 33.993], ["M6", 58.968, 39.393], ["M6", 58.968, 44.793], ["M6", 58.968, 50.193], ["M6", 58.968, 55.593], ["M6", 58.968, 60.993], ["M6", 58.968, 66.393], ["M6", 58.968, 71.793], ["M6", 64.368, 1.593], ["M6", 64.368, 6.993], ["M6", 64.368, 12.393], ["M6", 64.368, 17.793], ["M6", 64.368, 23.193], ["M6", 64.368, 28.593], ["M6", 64.368, 33.993], ["M6", 64.368, 39.393], ["M6", 64.368, 44.793], ["M6", 64.368, 50.193], ["M6", 64.368, 55.593], ["M6", 64.368, 60.993], ["M6", 64.368, 66.393], ["M6", 64.368, 71.793], ["M6", 69.768, 1.593], ["M6", 69.768, 6.993], ["M6", 69.768, 12.393], ["M6", 69.768, 17.793], ["M6", 69.768, 23.193], ["M6", 69.768, 28.593], ["M6", 69.768, 33.993], ["M6", 69.768, 39.393], ["M6", 69.768, 44.793], ["M6", 69.768, 50.193], ["M6", 69.768, 55.593], ["M6", 69.768, 60.993], ["M6", 69.768, 66.393], ["M6", 69.768, 71.793], ["M6", 75.168, 1.593], ["M6", 75.168, 6.993], ["M6", 75.168, 12.393], ["M6", 75.168, 17.793], ["M6", 75.168, 23.193], ["M6", 75.168, 28.593], ["M6", 75.168, 33.993], ["M6", 75.168, 39.393], ["M6", 75.168, 44.793], ["M6", 75.168, 50.193], ["M6", 75.168, 55.593], ["M6", 75.168, 60.993], ["M6", 75.168, 66.393], ["M6", 75.168, 71.793], ["M6", 80.568, 1.593], ["M6", 80.568, 6.993], ["M6", 80.568, 12.393], ["M6", 80.568, 17.793], ["M6", 80.568, 23.193], ["M6", 80.568, 28.593], ["M6", 80.568, 33.993], ["M6", 80.568, 39.393], ["M6", 80.568, 44.793], ["M6", 80.568, 50.193], ["M6", 80.568, 55.593], ["M6", 80.568, 60.993], ["M6", 80.568, 66.393], ["M6", 80.568, 71.793], ["M6", 85.968, 1.593], ["M6", 85.968, 6.993], ["M6", 85.968, 12.393], ["M6", 85.968, 17.793], ["M6", 85.968, 23.193], ["M6", 85.968, 28.593], ["M6", 85.968, 33.993], ["M6", 85.968, 39.393], ["M6", 85.968, 44.793], ["M6", 85.968, 50.193], ["M6", 85.968, 55.593], ["M6", 85.968, 60.993], ["M6", 85.968, 66.393], ["M6", 85.968, 71.793], ["M6", 91.368, 1.593], ["M6", 91.368, 6.993], ["M6", 91.368, 12.393], ["M6", 91.368, 17.793], ["M6", 91.368, 23.193], ["M6", 91.368, 28.593], ["M6", 91.368, 33.993], ["M6", 91.368, 39.393], ["M6", 91.368, 44.793], ["M6", 91.368, 50.193], ["M6", 91.368, 55.593], ["M6", 91.368, 60.993], ["M6", 91.368, 66.393], ["M6", 91.368, 71.793], ["M6", 96.768, 1.593], ["M6", 96.768, 6.993], ["M6", 96.768, 12.393], ["M6", 96.768, 17.793], ["M6", 96.768, 23.193], ["M6", 96.768, 28.593], ["M6", 96.768, 33.993], ["M6", 96.768, 39.393], ["M6", 96.768, 44.793], ["M6", 96.768, 50.193], ["M6", 96.768, 55.593], ["M6", 96.768, 60.993], ["M6", 96.768, 66.393], ["M6", 96.768, 71.793], ["M6", 102.168, 1.593], ["M6", 102.168, 6.993], ["M6", 102.168, 12.393], ["M6", 102.168, 17.793], ["M6", 102.168, 23.193], ["M6", 102.168, 28.593], ["M6", 102.168, 33.993], ["M6", 102.168, 39.393], ["M6", 102.168, 44.793], ["M6", 102.168, 50.193], ["M6", 102.168, 55.593], ["M6", 102.168, 60.993], ["M6", 102.168, 66.393], ["M6", 102.168, 71.793], ["M6", 107.568, 1.593], ["M6", 107.568, 6.993], ["M6", 107.568, 12.393], ["M6", 107.568, 17.793], ["M6", 107.568, 23.193], ["M6", 107.568, 28.593], ["M6", 107.568, 33.993], ["M6", 107.568, 39.393], ["M6", 107.568, 44.793], ["M6", 107.568, 50.193], ["M6", 107.568, 55.593], ["M6", 107.568, 60.993], ["M6", 107.568, 66.393], ["M6", 107.568, 71.793], ["M6", 112.968, 1.593], ["M6", 112.968, 6.993], ["M6", 112.968, 12.393], ["M6", 112.968, 17.793], ["M6", 112.968, 23.193], ["M6", 112.968, 28.593], ["M6", 112.968, 33.993], ["M6", 112.968, 39.393], ["M6", 112.968, 44.793], ["M6", 112.968, 50.193], ["M6", 112.968, 55.593], ["M6", 112.968, 60.993], ["M6", 112.968, 66.393], ["M6", 112.968, 71.793], ["M6", 118.368, 1.593], ["M6", 118.368, 6.993], ["M6", 118.368, 12.393], ["M6", 118.368, 17.793], ["M6", 118.368, 23.193], ["M6", 118.368, 28.593], ["M6", 118.368, 33.993], ["M6", 118.368, 39.393], ["M6", 118.368, 44.793], ["M6", 118.368, 50.193], ["M6", 118.368, 55.593], ["M6", 118.368, 60.993], ["M6", 118.368, 66.393], ["M6", 118.368, 71.793], ["M6", 123.768, 1.593], ["M6", 123.768, 6.993], ["M6", 123.768, 12.393], ["M6", 123.768, 17.793], ["M6", 123.768, 23.193], ["M6", 123.768, 28.593], ["M6", 123.768, 33.993], ["M6", 123.768, 39.393], ["M6", 123.768, 44.793], ["M6", 123.768, 50.193], ["M6", 123.768, 55.593], ["M6", 123.768, 60.993], ["M6", 123.768, 66.393], ["M6", 123.768, 71.793], ["M6", 129.168, 1.593], ["M6", 129.168, 6.993], ["M6", 129.168, 12.393], ["M6", 129.168, 17.793], ["M6", 129.168, 23.193], ["M6", 129.168, 28.593], ["M6", 129.168, 33.993], ["M6", 129.168, 39.393], ["M6", 129.168, 44.793], ["M6", 129.168, 50.193], ["M6", 129.168, 55.593], ["M6", 129.168, 60.993], ["M6", 129.168, 66.393], ["M6", 129.168, 71.793], ["M6", 134.568, 1.593], ["M6", 134.568, 6.993], ["M6", 134.568, 12.393], ["M6", 134.568, 17.793], ["M6", 134.568, 23.193], ["M6", 134.568, 28.593], ["M6", 134.568, 33.993], ["M6", 134.568, 39.393], ["M6", 134.568, 44.793], ["M6", 134.568, 50.193], ["M6", 134.568, 55.593], ["M6", 134.568, 60.993], ["M6", 134.568, 66.393], ["M6", 134.568, 71.793], ["M6", 139.968, 1.593], ["M6", 139.968, 6.993], ["M6", 139.968, 12.393], ["M6", 139.968, 17.793], ["M6", 139.968, 23.193], ["M6", 139.968, 28.593], ["M6", 139.968, 33.993], ["M6", 139.968, 39.393], ["M6", 139.968, 44.793], ["M6", 139.968, 50.193], ["M6", 139.968, 55.593], ["M6", 139.968, 60.993], ["M6", 139.968, 66.393], ["M6", 139.968, 71.793], ["M6", 145.368, 1.593], ["M6", 145.368, 6.993], ["M6", 145.368, 12.393], ["M6", 145.368, 17.793], ["M6", 145.368, 23.193], ["M6", 145.368, 28.593], ["M6", 145.368, 33.993], ["M6", 145.368, 39.393], ["M6", 145.368, 44.793], ["M6", 145.368, 50.193], ["M6", 145.368, 55.593], ["M6", 145.368, 60.993], ["M6", 145.368, 66.393], ["M6", 145.368, 71.793]]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus is 32 bits wide for every partition register, and none of the partition's writable registers is wider than 4 bits"
