#!/bin/bash
# The steps of make ci, each judged by its exit status
set -u
cd "$(dirname "$0")/.."
mkdir -p build

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ok: $name"
  else
    failed=$((failed + 1))
    echo "FAILED: $name"
  fi
}

# function: lock, design description, testbench, coverage and mutants on the RTL
step "signoff function" signoff run signoff/bauska.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# the final revision: lock, design description and testbench with its define
step "signoff function, final revision" signoff run signoff/bauska.toml -D variant=final -D design=design-final.json --only lock,design,bench --out build/signoff/ci-final

# flow through placement, its checks, signoff --early and the floorplan check
step "flow through placement" bash flow/ci_place.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
