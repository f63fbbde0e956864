# deliberate fault for the flow's gate: an exception on a register that does not exist
# file: constraints/doa_engine_func.sdc
# expect: a constraint matches nothing
$a set_false_path -hold -to [get_cells u_no_such_block.state_q*]
