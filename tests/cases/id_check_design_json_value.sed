# ----------------------------------------------------------------------
# id_check_design_json_value.sed   One run of design.json with another ID
# ----------------------------------------------------------------------
# file: design.json
# expect: ^FAIL id-check: .*run '\+test=bist \+id=0BAD0BAD' gives \+id=0BAD0BAD, the expected ID is
/"+test=bist /s/+id=[0-9A-Fa-f]*/+id=0BAD0BAD/
