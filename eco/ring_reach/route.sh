#!/bin/bash
# Detailed route of the ECO's nets with every other net held. A violation
# against a held net releases that net for the next attempt, up to a limit.
set -u
rr_dir=$RR_DIR
attempts=${RR_ROUTE_ATTEMPTS:-4}
extra=$rr_dir/route_extra_nets.txt
: > $extra
exec > >(tee $rr_dir/logs/10_2_route.log) 2>&1

for attempt in $(seq 1 $attempts); do
  log=$rr_dir/logs/10_2_route_$attempt.log
  echo "detailed route, attempt $attempt, $(wc -l < $extra) held nets released"
  RR_EXTRA_NETS=$extra openroad -python -no_init -no_splash -exit -threads $ROUTE_THREADS eco/ring_reach/route.py > $log 2>&1
  status=$?
  grep -q "^wrote the routed database" $log || { tail -20 $log; echo "route attempt $attempt failed (exit $status)"; exit 1; }
  report=$rr_dir/reports/eco_drc.rpt
  [ -f $report ] || { echo "no router report $report"; exit 1; }
  violations=$(grep -c "^violation type:" $report)
  echo "attempt $attempt: $violations violations"
  if [ "$violations" -eq 0 ]; then
    openroad -python -no_init -no_splash -exit eco/ring_reach/restore.py > $rr_dir/logs/10_2_restore.log 2>&1 \
      || { tail -20 $rr_dir/logs/10_2_restore.log; exit 1; }
    tail -1 $rr_dir/logs/10_2_restore.log
    exit 0
  fi
  cp $report $rr_dir/reports/eco_drc_$attempt.rpt
  # Held nets named in a violation
  released=$(grep -o "net:[^ ]*" $report | sed 's/^net://' | sort -u | grep -vxF -f $rr_dir/eco_nets.txt | grep -vxF -f $extra)
  if [ -z "$released" ]; then
    echo "violations among the ECO's own nets or their released neighbours:"
    grep -A2 "^violation type:" $report | head -20
    exit 1
  fi
  echo "$released" >> $extra
  echo "released: $(echo $released)"
done
echo "detailed route left violations after $attempts attempts"
exit 1
