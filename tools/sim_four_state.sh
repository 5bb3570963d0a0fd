#!/usr/bin/env bash
# Four-state simulation run
#
# Usage: tools/sim_four_state.sh FOLDER FILE_LIST TOP SEED [PARAMETER=VALUE | +PLUSARG ...]
# Runs in FOLDER, with the file list given relative to it.
set -u
folder=$1
files=$2
top=$3
seed=$4
shift 4
parameters=()
for setting in "$@"; do
  if [[ $setting == +* ]]; then
    parameters+=("$setting")
  else
    parameters+=(-G "$setting")
  fi
done
cd "$folder" && poppy sim -f "$files" --top "$top" "${parameters[@]}" --seed "$seed" --threads 4 --build-threads 4
