#!/bin/bash
# Detailed route of the ECO's nets with every other net held, then the
# router's check with every net regular. A violation between the ECO's wiring
# and a held net releases that net, with its wires, for the next attempt,
# which starts from this attempt's wiring and mends it where it must.
set -u
rr_dir=$RR_DIR
export ECO_STEP=${ECO_STEP:-10} ECO_NAME=${ECO_NAME:-ring_reach}
stem=$rr_dir/${ECO_STEP}_2
attempts=${RR_ROUTE_ATTEMPTS:-8}
extra=$rr_dir/route_extra_nets.txt
: > $extra
start=$rr_dir/${ECO_STEP}_1_$ECO_NAME.odb
logs=$rr_dir/logs/${ECO_STEP}_2
exec > >(tee ${logs}_route.log) 2>&1

for attempt in $(seq 1 $attempts); do
  log=${logs}_route_$attempt.log
  rm -f $rr_dir/reports/eco_drc.rpt $rr_dir/reports/eco_check_drc.rpt
  echo "detailed route, attempt $attempt, $(wc -l < $extra) held nets released"
  RR_EXTRA_NETS=$extra RR_ROUTE_START=$start openroad -python -no_init -no_splash -exit -threads $ROUTE_THREADS \
    eco/ring_reach/route.py > $log 2>&1
  status=$?
  grep -q "^wrote the routed database" $log || { tail -20 $log; echo "route attempt $attempt failed (exit $status)"; exit 1; }
  openroad -python -no_init -no_splash -exit eco/ring_reach/restore.py > ${logs}_restore_$attempt.log 2>&1 \
    || { tail -20 ${logs}_restore_$attempt.log; exit 1; }
  tail -2 ${logs}_restore_$attempt.log
  start=${stem}_$ECO_NAME.odb
  report=$rr_dir/reports/eco_drc.rpt
  [ -f $report ] || { echo "no router report $report"; exit 1; }
  violations=$(grep -c "^violation type:" $report)
  echo "attempt $attempt: $violations violations"
  checked=no
  if [ "$violations" -eq 0 ]; then
    openroad -no_init -no_splash -exit eco/ring_reach/check_route.tcl > ${logs}_check_$attempt.log 2>&1 \
      || { tail -20 ${logs}_check_$attempt.log; exit 1; }
    report=$rr_dir/reports/eco_check_drc.rpt
    [ -f $report ] || { echo "no check report $report"; exit 1; }
    violations=$(grep -c "^violation type:" $report)
    echo "attempt $attempt: $violations violations in the router's check with every net regular"
    [ "$violations" -eq 0 ] && exit 0
    checked=yes
  fi
  cp $report $rr_dir/reports/eco_drc_$attempt.rpt
  # Violations between two nets count when one of them was routed here. One
  # within a single net, or between two nets left as they were routed before,
  # is listed and left to sign-off's routing check.
  pairs_of() {
    awk -v routed="$1" -v eco=$rr_dir/eco_nets.txt -v extra=$extra \
      'BEGIN {while ((getline name < eco) > 0) mine[name] = 1; while ((getline name < extra) > 0) mine[name] = 1}
       /srcs:/ {nets = ""; count = 0; ours = 0; for (i = 2; i <= NF; i++) if ($i ~ /^net:/) {net = substr($i, 5); nets = nets " " net; count++; ours += (net in mine)}
                if (count > 1 && (ours > 0) == routed) print nets}' $report
  }
  pairs=$(pairs_of 1)
  untouched=$(pairs_of 0 | tr ' ' '\n' | sort -u)
  singles=$(awk '/srcs:/ {count = 0; for (i = 2; i <= NF; i++) if ($i ~ /^net:/) {net = substr($i, 5); count++} if (count == 1) print net}' $report | sort -u)
  [ -n "$singles" ] && echo "violations within one net, not acted on: $(echo $singles)"
  [ -n "$untouched" ] && echo "violations between nets that this route left as they were, not acted on: $(echo $untouched)"
  if [ -z "$pairs" ]; then
    [ "$checked" = yes ] && exit 0
    echo "the router left violations within single nets or between untouched nets"; exit 1
  fi
  released=$(echo $pairs | tr ' ' '\n' | sort -u | grep -vxF -f $rr_dir/eco_nets.txt | grep -vxF -f $extra)
  if [ -z "$released" ]; then
    echo "violations between the ECO's own nets or the nets released before:"
    grep -A2 "^violation type:" $report | head -20
    exit 1
  fi
  echo "$released" >> $extra
  echo "released: $(echo $released)"
done
echo "detailed route left violations after $attempts attempts"
exit 1
