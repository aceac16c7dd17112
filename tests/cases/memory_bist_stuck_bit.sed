# ----------------------------------------------------------------------
# memory_bist_stuck_bit.sed   Log macros with bit 17 stuck at 1
# ----------------------------------------------------------------------
# expect: ^FAIL BIST result: BIST_PASS 0, BIST_FAIL 0ff

# Every write to word 0x0A5 of a single-port macro sets bit 17
s/^\(\s*memory\[ADDR_MUX\] <= (memory\[ADDR_MUX\] & ~BM_MUX) | (DIN_MUX & BM_MUX)\);/\1 | ((ADDR_MUX == 'h0A5) << 17);/
