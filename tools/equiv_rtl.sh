#!/usr/bin/env bash
# ============================================================================
# equiv_rtl.sh  One RTL module against its frozen RTL
# ============================================================================

set -u

module=$1
commit=$2
dir=$3
fault=${4:-}

SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}
THREADS=${THREADS:-4}
WALL_S=${WALL_S:-600}

# Submodules come in EXTRA_SOURCES, and the Liberty of macros that they hold
# in MACRO_LIBS, which keeps the macros as boxes on both sides. With
# RESET_PORT the proof runs from a reset of two ticks on that port, with the
# registers free, for a module whose reset now clears more registers.
sources="rtl/ece_pkg.sv ${EXTRA_SOURCES:-} rtl/${module}.sv"
libs=""
reads=""
for lib in ${MACRO_LIBS:-}; do
  libs="$libs --lib $lib"
  reads="$reads read_liberty -lib $lib;"
done
name=${module}${fault:+_fault}

mkdir -p "$dir/frozen" "$dir/current" "$dir/in"
real=$(readlink -f "$dir")

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

for file in $sources; do
  git show "${commit}:${file}" > "$dir/frozen/$(basename "$file")" || exit 1
  cp "$file" "$dir/current/$(basename "$file")"
done

if [ -n "$fault" ]; then
  before=$(md5sum < "$dir/current/${module}.sv")
  sed -i "$fault" "$dir/current/${module}.sv"
  if [ "$before" = "$(md5sum < "$dir/current/${module}.sv")" ]; then
    echo "equiv_rtl: the fault '$fault' changes nothing in ${module}"
    exit 1
  fi
fi

# ----------------------------------------------------------------------------
# Golden and candidate
# ----------------------------------------------------------------------------

# The golden is the word-level reference of the frozen RTL. The checker
# takes word cells in the golden only, so the reference of the current RTL is
# lowered to Yosys gate cells without optimisation, which keeps every
# register and its name for a strict pairing. Its x constants (array reads
# past the end, which no index reaches) are tied to 0.
$SYNTH ref --top "$module" -o "$dir/in/${name}_golden.v" $libs \
  --findings "$dir/in/${name}_golden.found" \
  $(for file in $sources; do echo "$dir/frozen/$(basename "$file")"; done) \
  > "$dir/${name}_golden.log" 2>&1 || { tail -n 20 "$dir/${name}_golden.log"; exit 1; }

$SYNTH ref --top "$module" -o "$dir/${name}_current_ref.v" $libs \
  $(for file in $sources; do echo "$dir/current/$(basename "$file")"; done) \
  > "$dir/${name}_current.log" 2>&1 || { tail -n 20 "$dir/${name}_current.log"; exit 1; }

yosys -q -l "$dir/${name}_lower.log" -p "$reads read_verilog -icells $dir/${name}_current_ref.v; \
  hierarchy -top $module; techmap; setundef -zero; \
  write_verilog -noattr -noexpr $dir/in/${name}_candidate.v" || exit 1

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

cat > "$dir/${name}.yaml" <<EOF
verilog_design1_top: '$module'
verilog_design2_top: '$module'
input_paths:
  - ['in/${name}_golden.v', 'in/${name}_golden.v.boxes']
  - ['in/${name}_candidate.v', 'in/${name}_golden.v.boxes']
coarse_cells: true
fine_cells: both
$(if [ -n "${RESET_PORT:-}" ]; then
  printf "mode: reset\nreset: {%s: 1}\nreset_cycles: 2" "$RESET_PORT"
else
  echo "registers: paired"
fi)
clock: ['clk']
liberty_files: [$(echo ${MACRO_LIBS:-} | sed 's/ /, /g')]
threads: $THREADS
budget_wall_s: $WALL_S
report_json: ${name}_report.json
log_file: ${name}_detail.log
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The checker refuses a path through a link, and build/ can be one
cd "$real" || exit 1
status=0
$EQUIV --config "${name}.yaml" > "${name}.log" 2>&1 || status=$?
grep -h "Verdict" "${name}.log" || echo "no verdict in $dir/${name}.log"

# An edit is a fault that the proof must find, or with EDIT=mutant a change
# that must leave the module equal
edit=${EDIT:-fault}
if [ -z "$fault" ] || [ "$edit" = "mutant" ]; then
  if [ "$status" -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" "${name}.log"; then
    echo "equiv_rtl: ${module}${fault:+ with the edit '$fault'} not proved equal to its RTL at ${commit} (exit $status)"
    exit 1
  fi
  echo "equiv_rtl: ${module}${fault:+ with the edit '$fault'} equals its RTL at ${commit}"
else
  if [ "$status" -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT (exit 1)" "${name}.log"; then
    echo "equiv_rtl_bad: the fault in ${module} was not found (exit $status)"
    exit 1
  fi
  echo "equiv_rtl_bad: the fault in ${module} was found"
fi
