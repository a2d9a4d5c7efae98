#!/bin/bash
# Bench runs under Poppy, side by side, each judged by its own log.
#
#   tools/bench_runs.sh OUT JOBS < PLAN
#
# Each line of PLAN is "LABEL PERIOD_NS CASE FILELIST [OPTION...]": the build's label, the core
# period, the bench case, the simulator's file list and its further options (defines, -nospecify).
# A run passes when the simulator exits 0 and the last line of its log is BENCH PASS; a run of the
# idle_gates case passes only if, beside that, twelve macro monitors (tb/sram_clock_monitor.sv) each
# saw clock edges over the run and none in the bench's two idle windows. One line is printed for
# each run, then BENCH RUNS PASS or BENCH RUNS FAIL with the counts; the exit status is 1 on any
# failure, and a plan line that cannot be read is a failure.
set -u

if [ "${1:-}" = "--one" ]; then
	out=$2 label=$3 period=$4 run=$5 files=$6
	shift 6
	log=$out/$label/$period/$run.log
	mkdir -p "$(dirname "$log")"
	start=$(date +%s.%N)
	poppy sim -f "$files" --top perham_repl_tb --seed 1 --threads 1 "$@" \
		+test="$run" +seed=1 +period_ns="$period" > "$log" 2>&1
	rc=$?
	end=$(date +%s.%N)
	verdict=$(grep -v '^- ' "$log" | grep -v '^IDLE MONITOR ' | tail -n 1)
	outcome=pass
	if [ $rc -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then outcome=fail; fi
	if [ "$run" = idle_gates ] && [ $outcome = pass ]; then
		monitors=$(grep -c '^IDLE MONITOR .* edges [1-9][0-9]* idle_edges 0$' "$log")
		others=$(grep '^IDLE MONITOR ' "$log" | grep -vc ' edges [1-9][0-9]* idle_edges 0$')
		windows=$(grep -c '^IDLE WINDOW ' "$log")
		if [ "$monitors" -ne 12 ] || [ "$others" -ne 0 ] || [ "$windows" -ne 2 ]; then
			outcome=fail
			verdict="IDLE GATES FAIL: $monitors of 12 macros clocked and idle, $others clocked in an idle window or never, $windows windows"
		else
			verdict="$verdict, IDLE GATES PASS: 12 macros, no clock edge in 2 windows"
		fi
	fi
	printf '%-4s %-10s %-7s %-13s rc=%s %7.2f s  %s\n' "$outcome" "$label" "$period" "$run" $rc \
		"$(echo "$end - $start" | bc)" "$verdict"
	exit 0
fi

out=${1:?give the output folder}
jobs=${2:?give the number of runs side by side}
mkdir -p "$out"
plan=$out/plan.txt
cat > "$plan"
if [ ! -s "$plan" ]; then
	echo "BENCH RUNS FAIL: the plan is empty"
	exit 1
fi
bad=$(awk 'NF < 4' "$plan" | wc -l)
if [ "$bad" -ne 0 ]; then
	echo "BENCH RUNS FAIL: $bad plan lines do not name a build, a period, a case and a file list"
	exit 1
fi
for list in $(awk '{print $4}' "$plan" | sort -u); do
	if [ ! -s "$list" ]; then
		echo "BENCH RUNS FAIL: no file list $list"
		exit 1
	fi
	while read -r file; do
		if [ ! -f "$file" ]; then
			echo "BENCH RUNS FAIL: $list names $file, which does not exist"
			exit 1
		fi
	done < "$list"
done
self=$(realpath "$0")
awk '{printf "%s", $1 " " $2 " " $3 " " $4; for (i = 5; i <= NF; i++) printf " %s", $i; print ""}' "$plan" |
	xargs -P "$jobs" -L 1 "$self" --one "$out" > "$out/results.txt"
sort -k2,2 -k3,3 -k4,4 "$out/results.txt"
total=$(wc -l < "$plan")
ran=$(wc -l < "$out/results.txt")
passed=$(grep -c '^pass ' "$out/results.txt")
if [ "$ran" -eq "$total" ] && [ "$passed" -eq "$total" ]; then
	echo "BENCH RUNS PASS: $passed of $total runs passed"
	exit 0
fi
echo "BENCH RUNS FAIL: $passed of $total runs passed, $ran of $total ran"
exit 1
