#!/usr/bin/env bash
# Bench checks on broken RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/bench_checks
rm -rf "$out"
mkdir -p "$out"
failed=0

# Copy the RTL and break one file of the copy
broken_copy() {
  local name=$1 file=$2 script=$3
  mkdir -p "$out/$name"
  cp -r rtl "$out/$name/rtl"
  python3 - "$out/$name/rtl/$file" "$script" <<'PYTHON'
import sys
path, script = sys.argv[1:]
text = open(path).read()
old, new = script.split(" => ")
old = old.replace("\\n", "\n")
new = new.replace("\\n", "\n")
if old not in text:
    sys.exit(f"no '{old}' in {path}")
open(path, "w").write(text.replace(old, new, 1))
PYTHON
}

# Report a case that must fail on one message
expect_message() {
  local name=$1 log=$2 message=$3
  if grep -q "$message" "$log"; then
    echo "test: $name fails as expected: $(grep -m1 "$message" "$log" | cut -c1-120)"
  else
    grep -E "FAIL|rror" "$log" | head -5 | sed 's/^/  /'
    echo "test: $name did not report '$message'"
    failed=1
  fi
}

# Bus with one stage: the top-level testbench checks wbus_out against wbus_in of two cycles before
echo "test: pass-through bus with one stage"
if broken_copy bus_one_stage ginan_pass_bus.v "wbus_out   <= wbus_stage; => wbus_out   <= wbus_in;"; then
  mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
  mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))")
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module ginan_gc_tb -Mdir "$out/bus_one_stage/obj" -o bench \
    rtl/models/*.v "${rtl_files[@]/#rtl\//$out/bus_one_stage/rtl/}" "${bench_files[@]}" \
    > "$out/bus_one_stage/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -5 "$out/bus_one_stage/build.log"
    echo "test: bus_one_stage did not build"
    failed=1
  else
    "$out/bus_one_stage/obj/bench" +test=apb +period_ns=0.833 > "$out/bus_one_stage/run.log" 2>&1
    expect_message bus_one_stage "$out/bus_one_stage/run.log" "wbus_out is not wbus_in of two cycles before"
  fi
else
  failed=1
fi

# Host updates two cycles late: the map unit bench bounds the way to the bank at 6 cycles
echo "test: host updates two cycles late"
if broken_copy host_late ginan_host_ingress.v "      select_valid <= ingress_valid; =>       select_valid <= ingress_late[1];\n  end\n\n  reg [1:0] ingress_late;\n  always @(posedge clk) begin\n    ingress_late <= {ingress_late[0], ingress_valid};"; then
  sources=()
  for file in ginan_map_bank.v ginan_secded_encode.v ginan_secded_decode.v ginan_crossbar.v \
    ginan_crossbar_stop.v ginan_crossbar_hash.v ginan_skid_buffer.v ginan_host_ingress.v ginan_fifo.v \
    ginan_round_robin.v ginan_weighted_round_robin.v ginan_sram_256x64.v ginan_clock_gate.v; do
    sources+=("$out/host_late/rtl/$file")
  done
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ginan_map_tb -GLANES=8 -Mdir "$out/host_late/obj" -o bench \
    "${sources[@]}" rtl/models/fakeram_256x64.v rtl/models/ICGx1_ASAP7_75t_L.v tests/unit/map/ginan_map_tb.sv \
    > "$out/host_late/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -5 "$out/host_late/build.log"
    echo "test: host_late did not build"
    failed=1
  else
    "$out/host_late/obj/bench" +seed=1 > "$out/host_late/run.log" 2>&1
    expect_message host_late "$out/host_late/run.log" "host update reached R after"
  fi
else
  failed=1
fi

# Bank 5 routed one column too far: the stop that it reaches has no such bank
echo "test: crossbar that sends bank 5 to the wrong stop"
if broken_copy wrong_stop ginan_crossbar.v "          index = request_stop(bank_column(candidate)); =>           index = request_stop((bank_column(candidate) + (candidate == 5 ? 1 : 0)) % COLUMNS);"; then
  sources=()
  for file in ginan_map_bank.v ginan_secded_encode.v ginan_secded_decode.v ginan_crossbar.v \
    ginan_crossbar_stop.v ginan_crossbar_hash.v ginan_skid_buffer.v ginan_host_ingress.v ginan_fifo.v \
    ginan_round_robin.v ginan_weighted_round_robin.v ginan_sram_256x64.v ginan_clock_gate.v; do
    sources+=("$out/wrong_stop/rtl/$file")
  done
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ginan_map_tb -GLANES=8 -Mdir "$out/wrong_stop/obj" -o bench \
    "${sources[@]}" rtl/models/fakeram_256x64.v rtl/models/ICGx1_ASAP7_75t_L.v tests/unit/map/ginan_map_tb.sv \
    > "$out/wrong_stop/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -5 "$out/wrong_stop/build.log"
    echo "test: wrong_stop did not build"
    failed=1
  else
    "$out/wrong_stop/obj/bench" +seed=1 > "$out/wrong_stop/run.log" 2>&1
    expect_message wrong_stop "$out/wrong_stop/run.log" "ginan_crossbar_stop.v:[0-9]*: Assertion failed"
  fi
else
  failed=1
fi

# Build the top-level testbench on a broken copy and run one bench run that must fail on a message
top_case() {
  local name=$1 run=$2 message=$3
  mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
  mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))")
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module ginan_gc_tb -Mdir "$out/$name/obj" -o bench \
    rtl/models/*.v "${rtl_files[@]/#rtl\//$out/$name/rtl/}" "${bench_files[@]}" \
    > "$out/$name/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -5 "$out/$name/build.log"
    echo "test: $name did not build"
    failed=1
    return
  fi
  "$out/$name/obj/bench" "+test=$run" +period_ns=0.833 > "$out/$name/run.log" 2>&1
  expect_message "$name" "$out/$name/run.log" "$message"
}

# One syndrome constant of the map decoder wrong: the single-bit sweep covers every bit in every bank
echo "test: decoder that misses bit 20"
if broken_copy decoder_bit20 ginan_secded_decode.v "(syndrome == column(i)) => (syndrome == (column(i) ^ ((i == 20) ? 6'd1 : 6'd0)))"; then
  top_case decoder_bit20 ecc "LPA e7[0-9a-f]*) was cancelled, allowed mask 10"
else
  failed=1
fi

# Bit 41 of every buffered map word inverted: counters after forwarded host updates must not move
echo "test: write-buffer words with bit 41 inverted"
if broken_copy buffer_bit41 ginan_map_bank.v "            slot_word[k]  <= slot_word[k-1]; =>             slot_word[k]  <= slot_word[k-1] ^ (64'd1 << 41);"; then
  top_case buffer_bit41 ecc "forwarded host updates with no error"
else
  failed=1
fi

# Bit 41 of the word forwarded from buffer slot 5 inverted: an update of an entry with seven writes
# since its last update is dropped, and the injected earlier word stays in the bank
echo "test: bank that corrupts a word forwarded from buffer slot 5"
if broken_copy forward_slot5 ginan_map_bank.v "        slot_entry = slot_entry | slot_word[forward_slot][56:0]; =>         slot_entry = slot_entry | (slot_word[forward_slot][56:0] ^ ((forward_slot == 5) ? (57'd1 << 41) : 57'd0));"; then
  top_case forward_slot5 ecc "CORRECTED after entry 0 of bank [0-9]* was updated twice with 7 writes between"
else
  failed=1
fi

# Injection compare of the tail read from buffer slot 3 where slot 1 drains: the injected bit misses the
# first write of the armed entry
echo "test: injection compare that reads the wrong buffer slot"
if broken_copy inject_slot1 ginan_map_bank.v "        tail_target <= (slot_index[tail_slot] == inject_index); =>         tail_target <= (slot_index[(tail_slot == 1) ? 3 : tail_slot] == inject_index);"; then
  top_case inject_slot1 ecc "CORRECTED after entry 0 of bank [0-9]* was updated twice with 4 writes between"
else
  failed=1
fi

# Bank 14 that ignores the bank of an armed injection: it takes the bit when the same index is written there
echo "test: injection taken by another bank"
if broken_copy inject_other_bank ginan_map_bank.v "inject_arm && !inject_used && (inject_bank == bank_number) && => inject_arm && !inject_used && ((inject_bank == bank_number) || (bank_number == 5'd14)) &&"; then
  top_case inject_other_bank ecc "INJECT_CTRL.arm after writes of entry 0 in the banks other than 0"
else
  failed=1
fi

# Heap that always takes an even child: the heaps of 21 put the best child at each place
echo "test: heap that never takes an odd child"
if broken_copy heap_even_child ginan_victim_selector.v "best <= scan[1:0]; => best <= {scan[1], 1'b0};"; then
  top_case heap_even_child apb "expected 234 by rank"
else
  failed=1
fi

# Tracker that never hands out entries 15 to 19: with 15 of its 20 entries a lane cannot hold all 16
# commands that its tags allow
echo "test: tracker with entries 15 to 19 lost"
if broken_copy tracker_slot15 ginan_lane_tracker.v "      free_pick <= ~busy & (busy + 1'b1);\n      free_any  <= !(&busy); =>       free_pick <= ~busy & (busy + 1'b1) & 20'h07FFF;\n      free_any  <= !(&busy[14:0]);"; then
  top_case tracker_slot15 race "expected all 16 tracker slots"
else
  failed=1
fi

# Bank that forwards the W entry whatever its index: the collision sweep at another index fails
echo "test: bank forwarding across indices"
if broken_copy forward_any_index ginan_map_bank.v "    c_forward_w          <= (c_index == d_index); =>     c_forward_w          <= 1'b1;"; then
  top_case forward_any_index race "was deferred at lookup, allowed mask 10"
else
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "test: bench check test FAILED"
  exit 1
fi
echo "test: bench check test passed"
