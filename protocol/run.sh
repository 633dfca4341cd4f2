#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${PROTOCOL_BUILD:-$here/../build/protocol}
limit=300
threads=4
broken=1
[ "${1:-}" = "--no-broken" ] && broken=0

if ! command -v rumur > /dev/null; then
  if [ "$(id -u)" = 0 ]; then
    { apt-get update -qq && apt-get install -y rumur; } > /dev/null 2>&1 ||
      { echo "FAIL: rumur could not be installed"; exit 1; }
  else
    echo "FAIL: rumur is missing (apt-get install rumur)"
    exit 1
  fi
fi
mkdir -p "$out" || exit 1

passed=0
failed=0

# BUILD ONE VARIANT
# build NAME MODEL THREADS CONST=VALUE...
build() {
  local name=$1 model=$2 nthreads=$3
  shift 3
  cp "$here/$model.m" "$out/$name.m" || return 1
  local setting
  for setting in "$@"; do
    local const=${setting%%=*} value=${setting#*=}
    grep -q "^  $const: " "$out/$name.m" || { echo "no constant $const in $model.m"; return 1; }
    sed -i "s/^\(  $const: \)[^;]*;/\1$value;/" "$out/$name.m"
  done
  rumur --threads "$nthreads" --deadlock-detection stuck -o "$out/$name.c" "$out/$name.m" \
    > "$out/$name.gen.log" 2>&1 || return 1
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1
}

# RUN ONE VARIANT
# run NAME, leaves the exit code in rc and the summary in summary
run() {
  local name=$1
  local start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -m1 -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log")
}

# MODELS ON THE SPECIFIED RULES
for spec in "messages messages" "pages pages" "pages_no_abandon pages ABANDONS=false"; do
  set -- $spec
  name=$1
  model=$2
  shift 2
  if ! build "$name" "$model" "$threads" "$@"; then
    echo "FAIL $name: could not build (see $out/$name.*.log)"
    failed=$((failed + 1))
    continue
  fi
  run "$name"
  if [ "$rc" = 124 ]; then
    echo "FAIL $name: ran past $limit s"
    failed=$((failed + 1))
  elif [ "$rc" != 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL $name: $(grep -m1 -E 'failed|violated|error' "$out/$name.log")"
    failed=$((failed + 1))
  else
    echo "PASS $name: $summary in $seconds s"
    passed=$((passed + 1))
  fi
done

# BROKEN VARIANTS, EACH MUST FAIL ITS OWN CHECK
# A safety check runs on one thread so that its trace is a shortest one. A liveness
# check fails only after the whole state space is explored, so it gets four.
while [ "$broken" = 1 ] && IFS='|' read -r name model nthreads expect settings; do
  [ -z "$name" ] && continue
  if ! build "$name" "$model" "$nthreads" $settings; then
    echo "FAIL $name: could not build (see $out/$name.*.log)"
    failed=$((failed + 1))
    continue
  fi
  run "$name"
  if [ "$rc" = 124 ]; then
    echo "FAIL $name: ran past $limit s without an error"
    failed=$((failed + 1))
  elif grep -q -F "$expect" "$out/$name.log" && [ "$rc" != 0 ]; then
    echo "PASS $name: fails with '$expect' after $summary in $seconds s"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected '$expect', got '$(grep -m1 -E 'failed|violated|No error' "$out/$name.log")'"
    failed=$((failed + 1))
  fi
done <<'EOF'
m_tag_kept|messages|1|one live codeword per tag|BREAK=1
m_first_copy_combines|messages|1|copy combined into another codeword|BREAK=2
m_request_on_release|messages|1|request names a held codeword|BREAK=3
m_read_tied_to_load|messages|4|everything drains|BREAK=4 AGE_LIMIT=1 AGE_MAX=2
m_drop_entry_kept|messages|1|page drop of a codeword not filling|BREAK=5
m_newest_slot_first|messages|1|decoded record out of decode order|OLDEST_FIRST=false
m_spec_two_copies|messages|1|one live codeword per tag|LATE_IN_BLOCK=false
m_spec_crc_no_ageing|messages|1|copy combined into another codeword|FAILED_AGES=false
m_far_reuse_queued|messages|1|one live codeword per tag|FAR_QUEUE_CLEAR=false
m_far_copy_stale|messages|1|copy combined into another codeword|FAR_STALE_AGED=false
p_release_pinned|pages|1|combine for a codeword that left|BREAK=1
p_drop_leaks|pages|1|free map matches the page lists|BREAK=2
p_page_shared|pages|1|no page owned twice|BREAK=3
p_combiner_waits|pages|4|every page comes back|BREAK=5 ABANDONS=false
p_append_at_issue|pages|1|load ahead of a pending combine|APPEND_AFTER_WRITES=false ONE_MATCH=false
p_abandon_keeps_writes|pages|1|codeword freed with a combine pending|ABANDON_FLUSH=false
p_short_window|pages|1|combiner writes of the previous window still pending|CYCLES_PER_CW=3
EOF

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
