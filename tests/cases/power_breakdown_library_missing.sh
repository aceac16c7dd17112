# ----------------------------------------------------------------------
# power_breakdown_library_missing.sh   Index macro library left out
# ----------------------------------------------------------------------
# expect: instances fall in no class.*RM_IHPSG13_2P_512x32
# Arguments: case folder, dump, DEF

for lib in $TYP_LIB_FILES; do
  case $lib in
    */RM_IHPSG13_2P_*) ;;
    *) echo "$lib" ;;
  esac
done > "$1/lib_files"
