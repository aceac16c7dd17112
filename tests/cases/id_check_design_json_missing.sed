# ----------------------------------------------------------------------
# id_check_design_json_missing.sed   One run of design.json without +id=
# ----------------------------------------------------------------------
# file: design.json
# expect: ^FAIL id-check: .*run '\+test=ecc' gives \+id= 0 times, expected once
/"+test=ecc /s/ +id=[0-9A-Fa-f]*//
