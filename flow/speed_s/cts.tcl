# Speed grade S: A's tree stage (flow/cts.tcl, linked as flow/cts_a.tcl in S's run folder) and,
# after its tree, S's balancing of early clock gates and of registers above the leaves
source flow/cts_a.tcl
if {$step eq "tree"} {
  source flow/speed_s/balance.tcl
}
