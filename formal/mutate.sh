#!/usr/bin/env bash
# Writes the mutant's copies of the changed bank modules into a folder, with the modules renamed to *_mut
set -euo pipefail

mutant=$1
out=$2
mkdir -p "$out"

# $1 source, $2 copy, $3 sed program, $4 the number of lines that it must change
edit() {
  local source=$1 copy=$2 program=$3 lines=$4
  sed -e "$program" "$source" > "$copy"
  local changed
  changed=$(diff "$source" "$copy" | grep -c '^>' || true)
  if [ "$changed" -ne "$lines" ]; then
    echo "FAIL mutant $mutant: $copy changes $changed lines, expected $lines"
    exit 1
  fi
}

case $mutant in
  mode_capture | crossed_stuck)
    # tl1_bank_miss: the miss capture loads 0 into mode_q instead of s2_mode (mode_capture), or the count of crossed
    # fill beats never advances (crossed_stuck)
    if [ "$mutant" = mode_capture ]; then
      program='s/^\( *mode_q *<= \)s2_mode;/\11'"'"'b0;/'
    else
      program='s/^\( *assign crossed_next = crossed_q\) + 3.(fill_take);/\1;/'
    fi
    edit rtl/tl1_bank_miss.sv "$out/tl1_bank_miss_mut.sv" \
      "s/^module tl1_bank_miss #(/module tl1_bank_miss_mut #(/; $program" 2
    edit rtl/tl1_bank.sv "$out/tl1_bank_mut.sv" \
      's/^module tl1_bank #(/module tl1_bank_mut #(/; s/^  tl1_bank_miss #(/  tl1_bank_miss_mut #(/' 2
    ;;
  lru_write | lru_wrong)
    # tl1_bank_tags: the LRU write of the miss work at L is dropped (lru_write) or takes the written way (lru_wrong)
    if [ "$mutant" = lru_write ]; then
      program='s/^\( *if (line_set != 2.b00 && \)miss_index == 6.(s)) begin/\11'"'"'b0) begin/'
    else
      program='s/^\( *lru_q\[s\] <= \)line_set\[0\];/\1line_set[1];/'
    fi
    edit rtl/tl1_bank_tags.sv "$out/tl1_bank_tags_mut.sv" \
      "s/^module tl1_bank_tags (/module tl1_bank_tags_mut (/; $program" 2
    edit rtl/tl1_bank.sv "$out/tl1_bank_mut.sv" \
      's/^module tl1_bank #(/module tl1_bank_mut #(/; s/^  tl1_bank_tags u_tags (/  tl1_bank_tags_mut u_tags (/' 2
    ;;
  *)
    echo "FAIL unknown mutant $mutant"
    exit 1
    ;;
esac
