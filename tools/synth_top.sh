#!/bin/sh
# Synthesis of henna_cbc with every cbc_bank kept as a black box: synth_top.sh OUT_DIR RTL_FILES..
set -e
out_dir=$1
shift
mkdir -p "$out_dir"
printf "%s\n" "$@" > "$out_dir/files.f"
SYNTH_THREADS=${SYNTH_THREADS:-4} gatesyn "$(dirname "$0")/synth.tcl" henna_cbc "$out_dir/files.f" \
  constraints/henna_cbc_func.sdc "$out_dir" cbc_bank > "$out_dir/synth.log" 2>&1 || { tail -30 "$out_dir/synth.log"; exit 1; }
