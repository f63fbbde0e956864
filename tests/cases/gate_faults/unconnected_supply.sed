# deliberate fault for the flow's gate: the ground pins of the cells are left off VSS
# file: flow/pdn.tcl
# expect: is not on a GROUND net
s/-pin_pattern {^VSS\$} -ground/-pin_pattern {^VSS_NONE$} -ground/
