#!/bin/sh
# run_stage.sh FLOW_DIR STAGE COMMAND...
flow_dir=$1
stage=$2
shift 2
mkdir -p "$flow_dir"
echo "$stage: $*"
if ! /usr/bin/time -f "$stage %e s %M kB" -o "$flow_dir/$stage.time" "$@" > "$flow_dir/$stage.log" 2>&1; then
  tail -n 30 "$flow_dir/$stage.log"
  echo "$stage failed, see $flow_dir/$stage.log"
  exit 1
fi
cat "$flow_dir/$stage.time"
