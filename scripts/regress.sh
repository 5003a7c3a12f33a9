#!/usr/bin/env bash
set -uo pipefail

# Exit 2 for a regression that could not be made
cannot_run() {
  echo "regress: FAIL cannot run: $1"
  exit 2
}

for name in SIM_RUN SIM_LIST SIM_TOP SIM_NETLIST SIM_MODELS VERILATOR BENCH_TOP RTL_FILES BENCH_FILES ECO_SRC \
  PERIOD_NS GRADE_PERIOD_NS NETLIST_10 NETLIST_11 NETLIST_1250 REGRESS_DIR REGRESS_SETS REGRESS_RUNS \
  REGRESS_SEEDS REGRESS_SEEDS_10 REGRESS_SEEDS_NET REGRESS_JOBS REGRESS_TIMEOUT_RTL REGRESS_TIMEOUT_NET \
  REGRESS_DIGEST; do
  [ -n "${!name:-}" ] || cannot_run "$name not set"
done
for name in REGRESS_SEEDS REGRESS_SEEDS_10 REGRESS_SEEDS_NET REGRESS_JOBS REGRESS_TIMEOUT_RTL REGRESS_TIMEOUT_NET; do
  [[ ${!name} =~ ^[0-9]+$ ]] || cannot_run "$name is not a count: ${!name}"
done
[ "$REGRESS_JOBS" -gt 0 ] || cannot_run "REGRESS_JOBS must be 1 or more"
patch_file=${REGRESS_RTL_PATCH:-}
all_sets="rtl11-verilator rtl11-sim rtl10-sim net10 net11 net1250"
for set in $REGRESS_SETS; do
  [[ " $all_sets " == *" $set "* ]] || cannot_run "unknown set $set (sets: $all_sets)"
done

# OUTPUT FOLDER
# A mutant's runs go to a folder of their own, so the clean results are kept.
out=$REGRESS_DIR
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || cannot_run "no patch file $patch_file"
  out=$REGRESS_DIR/patch-$(basename "$patch_file" .patch)
fi
mkdir -p "$out" || cannot_run "cannot make $out"
exec 9> "$out/lock"
flock -n 9 || cannot_run "another regression is running in $out"

# PATCHED SOURCES
src=$ECO_SRC
if [ -n "$patch_file" ] && [[ " $REGRESS_SETS " == *" rtl11-"* ]]; then
  [ -d "$ECO_SRC/rtl" ] && [ -d "$ECO_SRC/tb" ] || cannot_run "no patched copy in $ECO_SRC"
  src=$out/src
  rm -rf "$src"
  mkdir -p "$src"
  cp -r "$ECO_SRC/rtl" "$ECO_SRC/tb" "$src"/
  # Force keeps a reversed or already applied patch from being taken backwards; it then fails to apply.
  if ! patch -d "$src" -p1 -f -s --no-backup-if-mismatch -r - < "$patch_file" > "$out/patch.log" 2>&1; then
    cat "$out/patch.log"
    echo "regress: FAIL patch $patch_file does not apply to $ECO_SRC"
    exit 1
  fi
  echo "regress: rtl11 sets on $src, patched by $patch_file"
fi

# SETS
# Each set gives its simulator, sources, clock period, seed count and run limit.
sources() {
  local root=$1
  shift
  printf "$root/%s\n" "$@"
}

describe_set() {
  case $1 in
    rtl11-verilator | rtl11-sim)
      source_name=rtl-1.1${patch_file:+-mutant}
      files="$SIM_MODELS $(sources "$src" $RTL_FILES $BENCH_FILES)"
      period=$PERIOD_NS
      seeds=$REGRESS_SEEDS ;;
    rtl10-sim)
      source_name=rtl-1.0
      files="$SIM_MODELS $RTL_FILES $BENCH_FILES"
      period=$PERIOD_NS
      seeds=$REGRESS_SEEDS_10 ;;
    net10)
      source_name=netlist-1.0
      files="$SIM_MODELS $NETLIST_10 $BENCH_FILES"
      period=$PERIOD_NS ;;
    net11)
      source_name=netlist-1.1
      files="$SIM_MODELS $NETLIST_11 $(sources "$ECO_SRC" $BENCH_FILES)"
      period=$PERIOD_NS ;;
    net1250)
      source_name=netlist-1250
      files="$SIM_MODELS $NETLIST_1250 $(sources "$ECO_SRC" $BENCH_FILES)"
      period=$GRADE_PERIOD_NS ;;
  esac
  case $1 in
    *-verilator) simulator=verilator ;;
    *) simulator=sim ;;
  esac
  case $1 in
    net*)
      seeds=$REGRESS_SEEDS_NET
      limit=$REGRESS_TIMEOUT_NET ;;
    *)
      limit=$REGRESS_TIMEOUT_RTL ;;
  esac
}

for set in $REGRESS_SETS; do
  describe_set "$set"
  for file in $files; do
    [ -f "$file" ] || cannot_run "no file $file for set $set"
  done
done

# VERILATOR BUILD
# Rebuilt only when the content of its sources, the tool's version or its options change.
verilator_options="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module $BENCH_TOP -o bench \
  --x-initial unique --x-assign unique"

build_verilator() {
  local build=$1
  shift
  mkdir -p "$build"
  {
    sha256sum "$@"
    printf 'settings %s %s\n' "$($VERILATOR --version)" "$(echo $verilator_options)"
  } > "$build/inputs.sha256.new" || cannot_run "cannot hash the Verilator inputs"
  if cmp -s "$build/inputs.sha256.new" "$build/inputs.sha256" && [ -x "$build/obj/bench" ]; then
    rm "$build/inputs.sha256.new"
    echo "regress: Verilator build in $build is up to date"
    return
  fi
  echo "regress: building the bench in Verilator in $build"
  rm -rf "$build/obj" "$build/inputs.sha256"
  $VERILATOR $verilator_options --Mdir "$build/obj" "$@" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; cannot_run "Verilator failed, see $build/build.log"; }
  make -s -C "$build/obj" -f Vbench.mk -j "$REGRESS_JOBS" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; cannot_run "the C++ build failed, see $build/build.log"; }
  mv "$build/inputs.sha256.new" "$build/inputs.sha256"
}

# RUN COMMANDS
# Each set's folder holds its command without the test and seed, and its run limit. Old logs are removed so
# that a run that leaves none counts as failed.
rtl_jobs=()
net_jobs=()
for set in $REGRESS_SETS; do
  describe_set "$set"
  rm -rf "${out:?}/$set"
  mkdir -p "$out/$set"
  if [ "$simulator" = verilator ]; then
    build_verilator "$out/verilator" $files
    echo "$out/verilator/obj/bench +verilator+seed+1 +period_ns=$period" > "$out/$set/command"
  else
    printf '%s\n' $files > "$out/$set/files.f"
    netlist_option=
    [[ $set == net* ]] && netlist_option=$SIM_NETLIST
    echo "$SIM_RUN $SIM_LIST $out/$set/files.f $SIM_TOP $BENCH_TOP $netlist_option +period_ns=$period" \
      > "$out/$set/command"
  fi
  echo "$limit" > "$out/$set/limit"
  for run in $REGRESS_RUNS; do
    for ((seed = 1; seed <= seeds; seed++)); do
      if [[ $set == net* ]]; then net_jobs+=("$set $run $seed"); else rtl_jobs+=("$set $run $seed"); fi
    done
  done
done

run_one() {
  local set=$1 run=$2 seed=$3
  local folder=$out/$set limit start status
  read -r limit < "$folder/limit"
  start=${EPOCHREALTIME/./}
  timeout -k 30 "$limit" $(< "$folder/command") +test="$run" +seed="$seed" > "$folder/$run.$seed.log" 2>&1 < /dev/null
  status=$?
  echo "$status $(((${EPOCHREALTIME/./} - start) / 1000))" > "$folder/$run.$seed.status"
}
export -f run_one
export out

# RUNS
# The netlist runs are the longest and start first.
total=$((${#rtl_jobs[@]} + ${#net_jobs[@]}))
echo "regress: $total runs in $REGRESS_SETS, $REGRESS_JOBS at a time, in $out"
started=${EPOCHREALTIME/./}
printf '%s\n' "${net_jobs[@]}" "${rtl_jobs[@]}" | grep . | xargs -P "$REGRESS_JOBS" -L 1 bash -c 'run_one "$@"' run_one
finished=${EPOCHREALTIME/./}

# RESULTS
# A run passes when its last BENCH line is BENCH PASS, no line holds BENCH FAIL and the simulator exited 0.
csv_field() {
  if [[ $1 == *[,\"]* ]]; then printf '"%s"' "${1//\"/\"\"}"; else printf '%s' "$1"; fi
}

declare -A passed failed milliseconds slowest digest_of
failures=()
csv=$out/results.csv
echo "set,simulator,source,run,seed,result,digest,first_fail" > "$csv"
for set in $REGRESS_SETS; do
  describe_set "$set"
  for run in $REGRESS_RUNS; do
    key="$set $run"
    passed[$key]=0
    failed[$key]=0
    milliseconds[$key]=0
    slowest[$key]=0
    for ((seed = 1; seed <= seeds; seed++)); do
      log=$out/$set/$run.$seed.log
      first_fail=
      digest=
      status=
      took=0
      if [ -f "$out/$set/$run.$seed.status" ]; then
        read -r status took < "$out/$set/$run.$seed.status"
        milliseconds[$key]=$((${milliseconds[$key]} + took))
        [ "$took" -gt "${slowest[$key]}" ] && slowest[$key]=$took
      fi
      if [ ! -f "$log" ]; then
        first_fail="no log"
      else
        digest=$(grep '^DIGEST ' "$log" | tail -1 | sed 's/^DIGEST *//')
        last=$(grep '^BENCH' "$log" | tail -1)
        first_fail=$(grep -m 1 'BENCH FAIL' "$log")
        if [ -n "$first_fail" ]; then
          :
        elif [ -z "$status" ]; then
          first_fail="run did not finish"
        elif [ "$status" = 124 ] || { [ "$status" = 137 ] && [ "$took" -ge $((limit * 1000)) ]; }; then
          first_fail="timeout"
        elif [ -z "$last" ]; then
          first_fail="no BENCH line"
        elif [ "$last" != "BENCH PASS" ]; then
          first_fail="last BENCH line: $last"
        elif [ "$status" != 0 ]; then
          first_fail="exit $status after BENCH PASS"
        fi
      fi
      if [ -z "$first_fail" ]; then
        result=pass
        passed[$key]=$((${passed[$key]} + 1))
      else
        result=fail
        failed[$key]=$((${failed[$key]} + 1))
        failures+=("$set $run $seed: $first_fail")
      fi
      digest_of[$set $run $seed]=$digest
      echo "$set,$simulator,$source_name,$run,$seed,$result,$digest,$(csv_field "$first_fail")" >> "$csv"
    done
  done
done

# TABLE
printf '\n%-16s %-10s %-14s %-11s %6s %6s %9s %9s\n' set simulator source run passed failed "mean s" "max s"
runs_failed=0
for set in $REGRESS_SETS; do
  describe_set "$set"
  for run in $REGRESS_RUNS; do
    key="$set $run"
    mean=$(awk -v sum="${milliseconds[$key]}" -v count="$seeds" 'BEGIN { printf "%.1f", count ? sum / count / 1000 : 0 }')
    slowest_seconds=$(awk -v max="${slowest[$key]}" 'BEGIN { printf "%.1f", max / 1000 }')
    printf '%-16s %-10s %-14s %-11s %6d %6d %9s %9s\n' "$set" "$simulator" "$source_name" "$run" \
      "${passed[$key]}" "${failed[$key]}" "$mean" "$slowest_seconds"
    runs_failed=$((runs_failed + ${failed[$key]}))
  done
done
echo "$total runs in $(((finished - started) / 1000000)) s of wall time"

if [ ${#failures[@]} -gt 0 ]; then
  printf '\nFailing seeds:\n'
  printf '  %s\n' "${failures[@]}"
fi

# RESET MOMENTS
# What the drawn reset instants reached, summed over every log of a set and run, for each reset. Verilator pads
# the reset's name to the longer one.
printf '\nFalls of each reset after power-up, by clock phase (quarters) and by port state, summed over the seeds:\n'
for set in $REGRESS_SETS; do
  for run in $REGRESS_RUNS; do
    for reset in rst_n frst_n; do
      cat "$out/$set/$run".*.log 2>/dev/null | awk -v name="$set $run $reset" -v tag="reset moments $reset:" '
        { sub(/^reset moments +/, "reset moments ") }
        index($0, tag) != 1 { next }
        { $0 = substr($0, length(tag) + 2) }
        /^clk quarters/ { gsub(",", ""); for (q = 0; q < 4; q++) { clk[q] += $(3 + q); fclk[q] += $(9 + q) } next }
        { count = $1; $1 = ""; sub(/^ +/, ""); kind[$0] += count; if (!($0 in seen)) { seen[$0] = 1; order[++kinds] = $0 } }
        END {
          line = sprintf("  %-34s clk %d %d %d %d, fclk %d %d %d %d", name, clk[0], clk[1], clk[2], clk[3],
                         fclk[0], fclk[1], fclk[2], fclk[3])
          for (k = 1; k <= kinds; k++) line = line sprintf(", %s %d", order[k], kind[order[k]])
          print line }'
    done
  done
done

# DIGESTS
# Both simulators must take the same path through each seeded run, so the bench's digests must agree.
digest_failures=0
echo
if [ "$REGRESS_DIGEST" = 0 ]; then
  echo "Digest comparison skipped (REGRESS_DIGEST=0)."
else
  equal=0
  missing=()
  differ=()
  for set in rtl11-verilator rtl11-sim; do
    [[ " $REGRESS_SETS " == *" $set "* ]] || continue
    for run in $REGRESS_RUNS; do
      for ((seed = 1; seed <= REGRESS_SEEDS; seed++)); do
        [ -n "${digest_of[$set $run $seed]:-}" ] || missing+=("$set $run $seed")
      done
    done
  done
  if [[ " $REGRESS_SETS " == *" rtl11-verilator "* ]] && [[ " $REGRESS_SETS " == *" rtl11-sim "* ]]; then
    for run in $REGRESS_RUNS; do
      for ((seed = 1; seed <= REGRESS_SEEDS; seed++)); do
        verilator_digest=${digest_of[rtl11-verilator $run $seed]:-}
        sim_digest=${digest_of[rtl11-sim $run $seed]:-}
        [ -n "$verilator_digest" ] && [ -n "$sim_digest" ] || continue
        if [ "$verilator_digest" = "$sim_digest" ]; then
          equal=$((equal + 1))
        else
          differ+=("$run $seed: verilator $verilator_digest, sim $sim_digest")
        fi
      done
    done
    echo "Digests of rtl11-verilator and rtl11-sim: $equal seeds equal, ${#differ[@]} differ."
  else
    echo "Digests not compared: rtl11-verilator and rtl11-sim did not both run."
  fi
  if [ ${#differ[@]} -gt 0 ]; then
    echo "Digest mismatches (FAIL):"
    printf '  %s\n' "${differ[@]}"
  fi
  if [ ${#missing[@]} -gt 0 ]; then
    echo "Seeded runs without a DIGEST line (FAIL):"
    printf '  %s\n' "${missing[@]}"
  fi
  digest_failures=$((${#differ[@]} + ${#missing[@]}))
fi

# VERDICT
echo
echo "results in $csv"
if [ "$runs_failed" -eq 0 ] && [ "$digest_failures" -eq 0 ]; then
  echo "regress: PASS $total runs"
  exit 0
fi
echo "regress: FAIL $runs_failed of $total runs failed, $digest_failures digest faults"
exit 1
