# slow-corner kit libraries of the given flavours and groups, as synthesis reads them
# usage: kit_libraries "LVT SLVT" "INVBUF SIMPLE AO OA SEQ"; appends to the array libs
kit_libraries() {
  local lib_dir vt group
  lib_dir=$(realpath "$PLATFORM_DIR/lib/NLDM")
  for vt in $1; do
    for group in $2; do
      case $group in
        INVBUF) libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz") ;;
        SEQ) libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib") ;;
        *) libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz") ;;
      esac
    done
  done
}

# register files, last, since they only add their own cells
register_file_libraries() {
  local lib_dir
  lib_dir=$(realpath "$PLATFORM_DIR/lib/NLDM")
  libs+=("$lib_dir/fakeregfile_32x46.lib" "$lib_dir/fakeregfile_128x64.lib")
}
