# Fault for the abstract check: the partition's fast view compared with slow
# flat timing, as a view written in the wrong corner's session would be
set liberty [string map {_ss.lib _ff.lib} $liberty]
