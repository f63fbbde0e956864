# deliberate fault for the reset check: reg_ack keeps no reset
# file: rtl/reg_frontend.sv
/if (!reg_rst_sync_n) begin/,/end else begin/{/reg_ack <= 1'b0;/d}
