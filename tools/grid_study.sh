#!/bin/bash
# Runs scripts/grid_study.tcl in the router on a release layout (runs/grade_grid.rst)
# grid_study.sh NAME LEVEL SCALE [PDN] [SOURCES]; STRAPS_* from the environment
name=$1; level=$2; scale=$3; pdn=$4; sources=$5
repo=$(cd $(dirname $0)/.. && pwd)
out=${GRID_STUDY_DIR:-/var/cache/grid-study-build}
release=${RELEASE_BUILD:-/work/main/build}
lib=/opt/orfs/flow/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT; do for g in AO INVBUF OA SEQ SIMPLE; do libs="$libs $(ls $lib/asap7sc7p5t_${g}_${vt}_TT_nldm_*.lib* | sort | head -1)"; done; done
if [ $level = spindle_lane ]; then
  libs="$libs $lib/fakeram7_64x256.lib"; macro="fakeram7_64x256 0.006"; cell=8.9
else
  libs="$libs $lib/fakeram7_64x256.lib $lib/fakeram7_256x256.lib $release/spindle_lane/views/spindle_lane_typical.lib"
  macro="fakeram7_64x256 0.006 fakeram7_256x256 ${TOP_256:-0.012} spindle_lane 0.0569"; cell=${TOP_CELL_MW:-6.9}
fi
mkdir -p $out/$name; rm -f $out/$name/result.txt
cd $repo && LEVEL=$level WORK_DIR=$out/$name LIBS="$libs" \
  ODB=$release/$level/final/$level.odb SPEF=$release/$level/final/$level.spef \
  SDC=$repo/constraints/$level.func.sdc PDN=$pdn SOURCES=$sources SCALE=$scale MACRO_POWER="$macro" CELL_MW=$cell \
  laypnr -no_init -threads 1 -exit $repo/scripts/grid_study.tcl > $out/$name/log 2>&1
cat $out/$name/result.txt
