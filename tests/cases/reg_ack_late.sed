# Fails the reset_reg and registers runs, because the request level in rtl/reg_port.sv falls only once released is set, one clk_reg edge after reg_req is seen low, so reg_ack falls one clk_reg cycle late.
s/if (acknowledge_sync && (released || !reg_req)) begin/if (acknowledge_sync \&\& (released || 1'b0)) begin/
