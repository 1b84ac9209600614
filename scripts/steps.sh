# Named steps with a log each and a running count, for the check scripts

passed=0
failed=0

# Run one named step and keep its log
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($(($(date +%s) - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(($(date +%s) - start)) s)"
    tail -n 40 "$log_dir/$name.log"
  fi
}

# Judge a step that ran in the background
collect() {
  local name=$1
  local pid=$2
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
  tail -n 25 "$log_dir/$name.log"
}
