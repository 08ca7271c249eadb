#!/bin/bash
# WORK TOP FILELIST [PLUSARG...]: one four-state run of the simulator, from X,
# with timing checks and specify paths off for the kit's cell models.
set -u
work=$1
top=$2
files=$3
shift 3
mkdir -p "$work"
exec poppy sim -f "$files" --top "$top" --seed 1 --threads 1 --build-threads 2 \
  --cache "$work/cache" -nospecify --timescale 1ns/1ps "$@"
