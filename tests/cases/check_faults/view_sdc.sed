# the sign-off helper sourced again ahead of the port delays, as the block's own constraints do
/^# snapshot stream, west edge$/i source /opt/signoff/sdc.tcl\

