# deliberate fault for the flow's gate: irq loses its output delay
# file: constraints/doa_engine_func.sdc
# expect: unconstrained endpoint
/\[get_ports irq\]/d
