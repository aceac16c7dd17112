# ----------------------------------------------------------------------
# change_mutant_gate_index_queue.sed   Invalidation queue loads a cycle after the push
# ----------------------------------------------------------------------
# file: rtl/rlb_index.sv
/^    logic queue_clk;/a\
    logic push_late;\
    always_ff @(posedge clk) push_late <= queue_push[w];
s/\.enable      (queue_push\[w\]),/.enable      (push_late),/
