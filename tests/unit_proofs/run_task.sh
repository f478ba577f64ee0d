#!/bin/bash
# Unit proof task runner

# Usage: run_task.sh KIND UNIT SBY_FILE TASK FOLDER RESULTS
# KIND is proof (passes on an unbounded proof alone), difference (a search
# that passes when it finds the documented output difference) or fault (a
# planted fault, which passes when the check fails on an assertion).
set -u
kind=$1
unit=$2
sby_file=$3
task=$4
folder=$5
results=$6

# Run the task
echo "unit-proof $unit $task: started"
start=$(date +%s)
sby -f -d "$folder" "$sby_file" "$task" > "$folder.log" 2>&1
seconds=$(( $(date +%s) - start ))

# Read its status and first failed assertion
status=$(awk 'NR == 1 {print $1}' "$folder/status" 2>/dev/null)
status=${status:-ERROR}
failed=$(grep -h -m 1 "failed assertion" "$folder/logfile.txt" 2>/dev/null | sed 's/.*failed assertion [^ ]* at //')
bound=$(sed -n 's/^.*depth *\([0-9]*\)$/\1/p' "$folder/config.sby" 2>/dev/null | head -n 1)
mode=$(sed -n 's/^mode *//p' "$folder/config.sby" 2>/dev/null | head -n 1)

# A bounded run is never taken for a proof
if [ "$kind" = proof ] && [ "$status" = PASS ] && [ "$mode" != prove ]; then
    status="PASS-$mode"
fi

# Judge it
case "$kind:$status" in
    proof:PASS)
        line="unit-proof $unit $task: PASS (unbounded proof, $seconds s)"
        verdict=0 ;;
    fault:FAIL)
        if [ -n "$failed" ]; then
            line="unit-proof-case $unit $task: seen to fail (assertion at $failed, $seconds s)"
            verdict=0
        else
            line="unit-proof-case $unit $task: FAIL, status FAIL without a failed assertion in $folder/logfile.txt ($seconds s)"
            verdict=1
        fi ;;
    fault:*)
        line="unit-proof-case $unit $task: FAIL, the planted fault was not seen to fail (status $status, $seconds s)"
        verdict=1 ;;
    difference:FAIL)
        if [ -n "$failed" ]; then
            line="unit-proof-difference $unit $task: PASS, outputs differ after a later reset as documented (assertion at $failed, trace $folder/engine_0/trace.vcd, $seconds s)"
            verdict=0
        else
            line="unit-proof-difference $unit $task: FAIL, status FAIL without a failed assertion in $folder/logfile.txt ($seconds s)"
            verdict=1
        fi ;;
    difference:PASS)
        line="unit-proof-difference $unit $task: FAIL, the documented difference was not found within $bound cycles ($seconds s)"
        verdict=1 ;;
    *)
        line="unit-proof $unit $task: FAIL (status $status${failed:+, assertion at $failed}, $seconds s, log $folder/logfile.txt)"
        verdict=1 ;;
esac
echo "$line"
echo "$line" >> "$results"
exit $verdict
