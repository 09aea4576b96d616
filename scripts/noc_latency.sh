#!/bin/bash
# Throughput of back-to-back 7680 x 128 frames under fixed NoC latencies. The bench is copied into the build
# folder, and the copy's quiet memory gets a fixed read latency (cycles from the AR handshake to the first data
# beat offered) and a fixed write response latency (cycles after a burst's last W beat); its workload run
# starts each frame right after the previous done. Each case prints the run's pixels_per_kcycle figure.
#
# usage: scripts/noc_latency.sh OUT_DIR PERIOD_NS READ,WRITE [READ,WRITE ...]
set -euo pipefail

out=$1
period=$2
shift 2
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$out"
printf "read_latency\twrite_latency\tpixels_per_kcycle\n" > "$out/summary.tsv"
for case in "$@"; do
  read_lat=${case%,*}
  write_lat=${case#*,}
  dir=$out/r${read_lat}_w${write_lat}
  echo "noc_latency: read data $read_lat cycles, write responses $write_lat cycles late, in $dir"
  rm -rf "$dir" && mkdir -p "$dir/tb"
  cp tb/dof_tb.sv tb/dof_tb_pkg.sv tb/dof_tb_runs.svh "$dir/tb/"
  runs=$dir/tb/dof_tb_runs.svh
  sed -i -e "s/^    rd_lat_min = 16;$/    rd_lat_min = $read_lat;/" -e "s/^    rd_lat_max = 60;$/    rd_lat_max = $read_lat;/" \
    -e "s/^    b_lat_min = 2;$/    b_lat_min = $write_lat;/" -e "s/^    b_lat_max = 20;$/    b_lat_max = $write_lat;/" \
    -e 's/^    paced_frames(c, 2, 0.905, "workload");$/    paced_frames(c, 2, 1.0, "workload");/' "$runs"
  # Every substitution must have taken, or the case measures something else
  for line in "rd_lat_min = $read_lat;" "rd_lat_max = $read_lat;" "b_lat_min = $write_lat;" \
      "b_lat_max = $write_lat;" 'paced_frames(c, 2, 1.0, "workload");'; do
    grep -qF "$line" "$runs" || { echo "noc_latency: the bench copy has no line '$line'"; exit 1; }
  done
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -I"$dir/tb" --top-module dof_tb -j 4 \
    --Mdir "$dir/obj" "$dir/tb/dof_tb_pkg.sv" $rtl sim/*.v sim/kit_cells.sv "$dir/tb/dof_tb.sv" > "$dir/build.log" 2>&1
  "$dir/obj/Vdof_tb" +test=workload +period_ns="$period" > "$dir/run.log" 2>&1 || true
  figure=$(awk '$1 == "FIGURE" && $2 == "pixels_per_kcycle" {print $3}' "$dir/run.log")
  [ -n "$figure" ] || { echo "noc_latency: no pixels_per_kcycle figure in $dir/run.log"; exit 1; }
  echo "noc_latency: $figure pixels per 1,000 cycles"
  printf "%s\t%s\t%s\n" "$read_lat" "$write_lat" "$figure" >> "$out/summary.tsv"
done
cat "$out/summary.tsv"
