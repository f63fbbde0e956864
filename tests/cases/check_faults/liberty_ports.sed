# deliberate faults for the port check of the timing models: a 9 put in front of every number in the tables of
# m_axis_tready's checks and of irq's clock-to-output delays
/pin("m_axis_tready")/,/^    pin(/s/\([",]\)\([0-9]\)/\19\2/g
/pin("irq")/,/^    pin(/s/\([",]\)\([0-9]\)/\19\2/g
