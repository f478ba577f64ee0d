#!/bin/bash
# Unit proof task runner

# Usage: run_task.sh KIND UNIT SBY_FILE TASK FOLDER RESULTS
# KIND is proof (passes on an unbounded proof alone), resets (a search for an
# output difference after later resets, which never passes) or fault (a
# planted fault, which passes when the proof fails).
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

# Judge it
case "$kind:$status" in
    proof:PASS)
        line="unit-proof $unit $task: PASS (unbounded proof, $seconds s)"
        verdict=0 ;;
    fault:FAIL)
        line="unit-proof-case $unit $task: seen to fail (assertion at $failed, $seconds s)"
        verdict=0 ;;
    fault:*)
        line="unit-proof-case $unit $task: FAIL, the planted fault was not seen to fail (status $status, $seconds s)"
        verdict=1 ;;
    resets:FAIL)
        line="unit-proof $unit $task: FAIL, outputs differ after a later reset (assertion at $failed, trace $folder/engine_0/trace.vcd, $seconds s)"
        verdict=1 ;;
    resets:PASS)
        line="unit-proof $unit $task: FAIL, undecided: no difference within $bound cycles, a bounded search only ($seconds s)"
        verdict=1 ;;
    *)
        line="unit-proof $unit $task: FAIL (status $status${failed:+, assertion at $failed}, $seconds s, log $folder/logfile.txt)"
        verdict=1 ;;
esac
echo "$line"
echo "$line" >> "$results"
exit $verdict
