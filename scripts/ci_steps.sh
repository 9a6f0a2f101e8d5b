#!/bin/bash
cd "$(dirname "$0")/.."

jobs_limit=${CI_JOBS:-4}
lanes=${CI_LANES:-$(( jobs_limit > 3 ? jobs_limit - 1 : 2 ))}
mkdir -p build/ci

# PROCESSORS
# The whole run is held to its first CI_JOBS processors, so that steps side by
# side share them instead of taking more of the machine.
cpus=()
for range in $(taskset -c -p $$ | sed 's/.*: //; s/,/ /g'); do
    cpus+=($(seq "${range%-*}" "${range#*-}"))
done
if [ "${#cpus[@]}" -gt "$jobs_limit" ]; then
    cpus=("${cpus[@]:0:$jobs_limit}")
    taskset -c -p "$(IFS=,; echo "${cpus[*]}")" $$ > /dev/null || { echo "ci: the run can't be held to $jobs_limit processors"; exit 1; }
fi
echo "ci: $# steps, at most $lanes at a time, on processors $(IFS=,; echo "${cpus[*]}")"

# STEPS
# A step is a make target, or TARGET:AFTER,... for one that starts once those
# steps have passed. Steps start in the order given, at most CI_LANES at a
# time (one fewer than CI_JOBS, and at least two, unless set). A step whose
# prerequisite failed fails unrun.
names=()
declare -A after state
for spec in "$@"; do
    name=${spec%%:*}
    names+=("$name")
    state[$name]=waiting
    [[ $spec == *:* ]] && after[$name]=${spec#*:}
done

passed=0
failed=0
running=0
declare -A step_of
run_start=$(date +%s)

# Each step runs in a process group of its own, which an interrupt ends whole.
set -m
trap 'for pid in "${!step_of[@]}"; do kill -- -"$pid" 2> /dev/null; done; exit 1' INT TERM

# Steps in CI_LEAD keep their priority, and the others run niced on what
# they leave idle, so that the longest step is never slowed.
run_step() {
    local TIMEFORMAT='%0R %0U %0S'
    local niceness=10
    [[ " $CI_LEAD " == *" $1 "* ]] && niceness=0
    { time nice -n "$niceness" make --no-print-directory "$1" > "build/ci/$1.log" 2>&1; } 2> "build/ci/$1.time"
}

fail_unrun() {
    state[$1]=fail
    failed=$((failed + 1))
    echo "FAIL    0 s  $1  (not run: $2)"
}

while :; do
    changed=0
    for name in "${names[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        ready=1
        for prerequisite in ${after[$name]//,/ }; do
            case ${state[$prerequisite]} in
                pass) ;;
                fail) ready=0; fail_unrun "$name" "$prerequisite failed"; changed=1; break ;;
                *) ready=0 ;;
            esac
        done
        if [ "$ready" = 1 ] && [ "$running" -lt "$lanes" ]; then
            run_step "$name" &
            step_of[$!]=$name
            state[$name]=running
            running=$((running + 1))
        fi
    done
    if [ "$running" -eq 0 ]; then
        [ "$changed" = 1 ] && continue
        break
    fi

    wait -n -p pid
    status=$?
    name=${step_of[$pid]}
    [ -n "$name" ] || continue
    unset "step_of[$pid]"
    running=$((running - 1))
    read -r seconds user system < "build/ci/$name.time" || seconds=0
    cpu=$(( ${user:-0} + ${system:-0} ))
    if [ "$status" -eq 0 ]; then
        state[$name]=pass
        passed=$((passed + 1))
        printf 'PASS %4d s  %s  (cpu %d s)\n' "$seconds" "$name" "$cpu"
    else
        state[$name]=fail
        failed=$((failed + 1))
        printf 'FAIL %4d s  %s  (cpu %d s, build/ci/%s.log)\n' "$seconds" "$name" "$cpu" "$name"
        tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    fi
done

# Prerequisites that name no step leave their steps waiting.
for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] && fail_unrun "$name" "a prerequisite is not a step"
done

echo "ci: $(( $(date +%s) - run_start )) s in all"
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
