#!/bin/bash
# Cell ECO trial on a copy of run C's database after the VT ECO: endpoints per mode, then the repair with repeaters, then the extraction
echo 1000 > /proc/$$/oom_score_adj
T=/var/cache/mld-close/trialE
R=$T/results/asap7/mld_top/base
ECO=(make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/top/config.mk WORK_HOME=$T NUM_CORES=4 TILE_VIEWS=/var/cache/mld-close/runC_top/views
  ECO_CELLS_HOLD_PS=3 "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*" ECO_CELLS_INPUT=6_1_eco_vt_4.odb RUN_SCRIPT=$T/eco_cells_trial.tcl ECO_CELLS_REROUTE=$R/reroute.txt)
cd /work/main
echo "start $(date -u)"
for mode in func shift; do
  sdc=constraints/mld_top.sdc; test $mode = shift && sdc=constraints/mld_top_shift.sdc
  "${ECO[@]}" ECO_CELLS_STEP=endpoints ECO_CELLS_MODE=$mode ECO_CELLS_MODE_SDC=$T/$(basename $sdc) RUN_LOG_NAME_STEM=ep_$mode run || exit 1
  test -f $R/6_1_eco_cells_hold_$mode.txt || exit 1
done
echo "endpoints $(date -u)"
test "$1" = endpoints && exit 0
touch $R/reroute.txt
for attempt in 1 2 3; do
  "${ECO[@]}" ECO_CELLS_STEP=repair ECO_CELLS_REPEATERS=1 ECO_CELLS_MODE_ENDPOINTS="$R/6_1_eco_cells_hold_func.txt $R/6_1_eco_cells_hold_shift.txt" RUN_LOG_NAME_STEM=rep_$attempt run
  test -f $R/6_1_eco_cells.count && break
  sed -n 's/.*DRT-1231. Pin \(.*\) does not have access point.*/\1/p' $T/logs/asap7/mld_top/base/rep_$attempt.log >> $R/reroute.txt
done
echo "repair $(date -u)"
"${ECO[@]}" ECO_CELLS_STEP=extract RUN_LOG_NAME_STEM=extract run
echo "end $(date -u)"
