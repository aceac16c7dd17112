# ----------------------------------------------------------------------
# id_check_spec_value.sed   The specification states another ID
# ----------------------------------------------------------------------
# file: doc/spec.rst
# expect: ^FAIL id-check: .*ID reads 0x0BAD_0BAD, the expected ID is
0,/``ID`` reads 0x[0-9A-F]*_[0-9A-F]*/s//``ID`` reads 0x0BAD_0BAD/
