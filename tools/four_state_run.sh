#!/bin/sh
# Four-state run of a mutant case's bench
# Usage: four_state_run.sh FILE_LIST TOP CACHE_DIR [DEFINE ...] -- [PLUSARG ...]
set -e
files=$1
top=$2
cache=$3
shift 3
defines=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  defines="$defines -D $1"
  shift
done
if [ "$1" = "--" ]; then
  shift
fi
exec poppy sim -f "$files" --top "$top" $defines --timescale 1ns/1ps -nospecify --seed 1 \
  --threads 1 --build-threads 1 --cache "$cache" "$@"
