# ----------------------------------------------------------------------
# id_check_file_two_values.sed   A second value in the ID file
# ----------------------------------------------------------------------
# file: tests/expected_id.txt
# expect: ^FAIL id-check: .*2 value lines, expected one
$a\
0BAD0BAD
