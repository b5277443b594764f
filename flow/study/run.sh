#!/usr/bin/env bash
# ==============================================================================
# run.sh : synthesise every product form and report area and slack
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")"
study_dir=$PWD
out=$study_dir/../../build/study
mkdir -p "$out"
out=$(cd "$out" && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
stock_adders=$flow_home/platforms/asap7/yoSys/cells_adders_L.v

# name, top, extra synth arguments, adder map
variants=(
  "split4        study_split4  -               -"
  "split4_booth  study_split4  -booth          -"
  "split4_fa     study_split4  -               stock"
  "whole4_booth  study_whole4  -booth          -"
  "split3        study_split3  -               -"
  "split3_booth  study_split3  -booth          -"
  "whole3_booth  study_whole3  -booth          -"
  "whole3_booth_fa study_whole3 -booth         stock"
  "whole3        study_whole3  -               -"
  "whole4        study_whole4  -               -"
  "split3_fa     study_split3  -               stock"
  "split3_booth_fa study_split3 -booth         stock"
  "split4_booth_fa study_split4 -booth         stock"
  "whole4_booth_fa study_whole4 -booth         stock"
  "whole3_booth_tree study_whole3 \"-booth -arith_tree\" -"
  "whole3_swap_booth study_whole3_swap -booth   -"
  "whole3_recoded study_whole3_recoded -        -"
  "whole3_csa    study_whole3_csa -            -"
  "whole3_cs     study_whole3_cs -             -"
)

synthesise() {
  local name=$1 top=$2 args=$3 adders=$4
  [ "$args" = "-" ] && args=
  [ "$adders" = "-" ] && adders= || adders=$stock_adders
  local work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  make -C "$flow_home" --no-print-directory DESIGN_CONFIG=$study_dir/config.mk \
    WORK_HOME=$work NUM_CORES=1 DONT_USE_CELLS="$dont_use" \
    STUDY_TOP=$top STUDY_SYNTH_ARGS="$args" STUDY_ADDER_MAP="$adders" synth > $work/synth.log 2>&1
  VARIANT=$name TOP=$top STUDY_DIR=$study_dir FLOW_HOME=$flow_home \
    NETLIST=$work/results/asap7/$top/base/1_2_yosys.v \
    sta -no_init -no_splash -exit timing.tcl > $work/timing.log 2>&1
  grep '^STUDY' $work/timing.log
}

# Arguments: the variants to run, else all
for variant in "${variants[@]}"; do
  read -r name _ <<< "$variant"
  if [ $# -eq 0 ] || [[ " $* " == *" $name "* ]]; then
    eval synthesise $variant &
  fi
done
wait
