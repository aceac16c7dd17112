# ----------------------------------------------------------------------
# unit_drain_stop_stop_early.sed   FATAL set on the response's own edge
# ----------------------------------------------------------------------
# file: rtl/rlb_drain.sv
# bench: tb_drain_stop
s/end else if (response && response_code\[1\] && fatal == 2'd0) begin/end else if (m_axi_bvalid \&\& m_axi_bready \&\& m_axi_bresp[1] \&\& fatal == 2'd0) begin/
