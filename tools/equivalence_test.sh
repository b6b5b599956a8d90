#!/usr/bin/env bash
# Equivalence job on broken inputs
set -uo pipefail

cd "$(dirname "$0")/.."
design=${DESIGN:?DESIGN must name the level}
job_dir=${EQUIV_DIR:?EQUIV_DIR must name the job folder of make equivalence}
cases=${EQUIV_TEST_DIR:-build/$design/equivalence_test}
failed=0

for input in "$job_dir/job.yaml" "$job_dir/in/net.v" "$job_dir/in/ref.v"; do
  if [ ! -f "$input" ]; then
    echo "test: $input is missing, run make equivalence first"
    exit 1
  fi
done

# Work in the real folders, because eqcheck refuses a path through a link
rm -rf "$cases" && mkdir -p "$cases"
cases=$(realpath "$cases")
job_dir=$(realpath "$job_dir")

# Lay out a case: the good job's inputs as hard links and its own job file
make_case() {
  echo "test: $1"
  mkdir -p "$cases/$1"
  cp -al "$job_dir/in" "$cases/$1/in"
  cp "$job_dir/job.yaml" "$cases/$1/job.yaml"
}

# Expect the check to end with one of the given exit codes
expect_failure() {
  local name=$1 codes=$2 start=$SECONDS code
  (cd "$cases/$name" && eqcheck --config job.yaml > run.log 2>&1)
  code=$?
  grep -h "Verdict" "$cases/$name/run.log" | sed 's/^.*\] /  /' | cut -c1-160
  echo "  exit $code after $((SECONDS - start)) s"
  case " $codes " in
    *" $code "*) echo "test: $name fails as it must" ;;
    *) echo "test: $name ended with exit $code, not one of $codes"; failed=1 ;;
  esac
}

# Turn the buffer at one output port into an inverter. The job must find the
# difference (exit 1), or end without an answer (exit 2) at its budget.
case $design in
  ginan_slice) port='bank_init_done[0]' ;;
  *) port='apb_prdata[0]' ;;
esac
make_case changed
rm "$cases/changed/in/net.v"
if tclsh tools/hooks/change_gate.tcl "$job_dir/in/net.v" "$cases/changed/in/net.v" "$port"; then
  expect_failure changed "1 2"
else
  failed=1
fi

# Give the good netlist a budget too short to settle: no answer (exit 2)
# must fail like a difference
make_case short
sed -i 's/^budget_wall_s: .*/budget_wall_s: 1/' "$cases/short/job.yaml"
expect_failure short "2"

if [ "$failed" -ne 0 ]; then
  echo "test: equivalence job of $design FAILED its bad cases, see $cases"
  exit 1
fi
echo "test: equivalence job of $design fails on both bad cases"
