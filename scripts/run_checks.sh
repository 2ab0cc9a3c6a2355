#!/bin/bash
# Runs every CI check of tests/checks.txt side by side within the machine's cores, keeps going
# after a failure, and prints the tally.
set -u
set -m
cd "$(dirname "$0")/.."

log_dir=build/checks
mkdir -p "$log_dir"
total_cores=$(nproc)

# CHECK LIST
names=()
targets=()
prerequisites=()
needs=()
broken=()
declare -A position

while read -r name target prerequisite cores extra; do
  [ -z "$name" ] && continue
  case $name in \#*) continue ;; esac
  problem=""
  if [ -n "${position[$name]:-}" ]; then
    problem="listed twice in tests/checks.txt"
  elif [ -z "${cores:-}" ] || [ -n "${extra:-}" ]; then
    problem="its row in tests/checks.txt does not have four columns"
  elif [ "$prerequisite" != "-" ] && [ -z "${position[$prerequisite]:-}" ]; then
    problem="it runs after $prerequisite, which no earlier row of tests/checks.txt names"
  elif ! [[ $cores =~ ^[1-9][0-9]*$ ]]; then
    problem="its core count in tests/checks.txt is not a number"
  fi
  [ -n "${position[$name]:-}" ] || position[$name]=${#names[@]}
  names+=("$name")
  targets+=("${target:-}")
  prerequisites+=("${prerequisite:--}")
  if [ -n "$problem" ]; then
    needs+=(1)
  elif [ "$cores" -gt "$total_cores" ]; then
    needs+=("$total_cores")
  else
    needs+=("$cores")
  fi
  broken+=("$problem")
done < tests/checks.txt

count=${#names[@]}
if [ "$count" -eq 0 ]; then
  echo "tests/checks.txt names no check"
  exit 1
fi

# VERDICTS
# A failing check whose name stands as a key in signoff/pending is a listed miss, and a listed
# check that passes fails, because its row must then be removed.
passed=0
failed=0
listed=0
failed_names=()
verdicts=()
durations=()
exit_statuses=()

is_pending() {
  [ -f signoff/pending ] && awk '{print $1}' signoff/pending | grep -qx "$1"
}

clock() {
  printf '%02d:%02d' $((SECONDS / 60)) $((SECONDS % 60))
}

# index, exit status, seconds, and the reason where the check could not start
judge() {
  local index=$1 status=$2 seconds=$3 reason=${4:-}
  local name=${names[$index]} verdict note=""
  if [ "$status" -eq 0 ]; then
    if is_pending "$name"; then
      verdict=FAIL
      note=": passes, but signoff/pending still lists it"
    else
      verdict=PASS
    fi
  elif is_pending "$name"; then
    verdict=MISS
    note=": listed in signoff/pending"
  else
    verdict=FAIL
  fi

  case $verdict in
    PASS) passed=$((passed + 1)) ;;
    MISS) listed=$((listed + 1)) ;;
    FAIL) failed=$((failed + 1)); failed_names+=("$name") ;;
  esac
  verdicts[$index]=$verdict
  durations[$index]=$seconds
  exit_statuses[$index]=$status
  echo "[$(clock)] $verdict $name ($seconds s)$note"
  if [ -n "$reason" ]; then
    echo "    $reason"
  else
    tail -n 4 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# SCHEDULING
# Checks start in the order of the list once the check they run after has ended. A check that
# waits for cores holds back every later one but those of a single core, so that the long checks
# are not starved by the short ones. Where the check run after failed, make may try its stages
# again from every check that follows it, so those run alone to keep two makes off one stage.
state=()
started=()
free_cores=$total_cores
running=0
finished=0
declare -A running_index

for ((index = 0; index < count; index++)); do
  state[$index]=waiting
done

cores_for() {
  local index=$1 prerequisite=${prerequisites[$1]}
  if [ "$prerequisite" != "-" ] && [ "${exit_statuses[${position[$prerequisite]}]}" -ne 0 ]; then
    echo "$total_cores"
  else
    echo "${needs[$index]}"
  fi
}

ready() {
  local prerequisite=${prerequisites[$1]}
  [ "$prerequisite" = "-" ] || [ "${state[${position[$prerequisite]}]}" = done ]
}

start_ready() {
  local index cores held=0
  for ((index = 0; index < count; index++)); do
    [ "${state[$index]}" = waiting ] || continue

    if [ -n "${broken[$index]}" ]; then
      state[$index]=done
      finished=$((finished + 1))
      judge "$index" 2 0 "${broken[$index]}"
      continue
    fi

    ready "$index" || continue
    cores=$(cores_for "$index")
    if [ "$cores" -gt "$free_cores" ] || { [ "$held" -eq 1 ] && [ "$cores" -gt 1 ]; }; then
      held=1
      continue
    fi

    echo "[$(clock)] start ${names[$index]}: make ${targets[$index]} ($cores cores)"
    make --no-print-directory "${targets[$index]}" > "$log_dir/${names[$index]}.log" 2>&1 < /dev/null &
    running_index[$!]=$index
    state[$index]=running
    started[$index]=$SECONDS
    needs[$index]=$cores
    free_cores=$((free_cores - cores))
    running=$((running + 1))
  done
}

stop_all() {
  local pid
  for pid in "${!running_index[@]}"; do
    kill -TERM -- "-$pid" 2>/dev/null
  done
  echo "stopped with ${#running_index[@]} checks running"
  exit 1
}
trap stop_all INT TERM

while [ "$finished" -lt "$count" ]; do
  start_ready
  [ "$finished" -lt "$count" ] || break
  if [ "$running" -eq 0 ]; then
    echo "no check can start: the list waits on itself"
    exit 1
  fi

  wait -n -p ended_pid
  status=$?
  index=${running_index[$ended_pid]}
  unset "running_index[$ended_pid]"
  state[$index]=done
  free_cores=$((free_cores + needs[index]))
  running=$((running - 1))
  finished=$((finished + 1))
  judge "$index" "$status" $((SECONDS - started[index]))
done

# TALLY
echo
echo "check               verdict  time"
for ((index = 0; index < count; index++)); do
  printf '%-19s %-8s %5d s\n' "${names[$index]}" "${verdicts[$index]}" "${durations[$index]}"
done
echo "$passed passed, $failed failed, $listed listed in signoff/pending, $(clock) in all"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failed_names[*]}"
  exit 1
fi
