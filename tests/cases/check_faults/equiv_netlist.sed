# deliberate fault for the equivalence check: the drivers of irq and reg_ack swapped
s/(irq));$/(swapped_port));/
s/(reg_ack));$/(irq));/
s/(swapped_port));$/(reg_ack));/
