#!/usr/bin/env python3
"""Plant one bug at a time in a copy of rtl/ and check that the named test catches it."""
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
OUT = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "platform", "wrappers_seeded")

# file under rtl/, text, replacement, test that must fail
SEEDS = [
    ("lib/tm_secded_enc.sv", "mask[n] = ((pos >> k) & 1) != 0;", "mask[n] = ((pos >> k) & 1) != 0 && n != 5;", "secded"),
    ("lib/tm_secded_flip.sv", "localparam int POS = data_pos(i);", "localparam int POS = data_pos(i) ^ (i == 40 ? 1 : 0);", "secded"),
    ("lib/tm_beat_ecc_dec.sv", "assign single = (|half_single) && !double;", "assign single = |half_single;", "secded"),
    ("tech/fpga/tm_sram_1c.sv", "ram_q <= mem[raddr];", "ram_q <= (we && waddr == raddr) ? word : mem[raddr];", "sram_1c_beat"),
    ("tech/fpga/tm_sram_1c.sv", "ram_valid <= re;", "ram_valid <= re || ram_valid;", "sram_1c_word"),
    ("lib/tm_mem_write.sv", "flip[FLIP_LSB + 1] = armed_double;", "flip[FLIP_LSB + 1] = 1'b0;", "sram_1c_beat"),
    ("tech/fpga/tm_sram_2c.sv", ".pulse_in  (selected && mem_ctl.inj_single),", ".pulse_in  (mem_ctl.inj_single),", "sram_2c_beat"),
    ("lib/tm_mem_check.sv", "if (rerr_double && (dbe_count != 16'hFFFF))", "if (rerr_double)", "sram_2c_word"),
    ("lib/tm_mem_check.sv", "end else if (selected && mem_ctl.clear) begin", "end else if (mem_ctl.clear) begin", "sram_1c_word"),
    ("tech/asic/tm_sram_1c.sv", "ram_valid <= re;", "ram_valid <= re && !we;", "asic_1c_beat"),
    ("lib/tm_afifo.sv", ": (wptr_gray != (rptr_gray_w ^ FULL_MASK));", ": 1'b1;", "fifo_fast_w"),
    ("tech/fpga/tm_rf.sv", "assign rdata = mem[raddr];", "assign rdata = mem[raddr ^ 1'b1];", "fifo_fast_r"),
    ("lib/tm_sfifo.sv", "assign pop     = r_valid && r_ready;", "assign pop     = r_ready;", "asic_fifo"),
    ("lib/tm_pulse_sync.sv", "assign pulse_out = toggle_dst ^ toggle_seen;", "assign pulse_out = toggle_dst & !toggle_seen;", "sync_fast_s"),
    ("lib/tm_cfg_sync.sv", "      req  <= !req;", "      req  <= req;", "sync_fast_d"),
    ("tech/fpga/tm_reset_sync.sv", "chain <= {chain[STAGES-2:0], 1'b1};", "chain <= '1;", "sync_fast_s"),
    ("tech/fpga/tm_clk_gate.sv", "assign en_out  = en || test_en;", "assign en_out  = en;", "clk_fpga"),
    ("tech/asic/tm_clk_div.sv", "assign last = (count + W'(1) >= ratio);", "assign last = (count >= ratio);", "clk_asic"),
    ("tech/asic/tm_reset_sync.sv", "initial chain = '1;", "", "clk_asic"),
    # the block RAM model must expose a read that meets the late write without its bypass
    ("tech/fpga/tm_sram_1c.sv", "assign ram_word = (met_we && (met_addr == ram_addr)) ? met_word : ram_q;",
     "assign ram_word = ram_q;", "netlist"),
    ("lib/tm_secded_flip.sv", "assign corrected_check[R] = check[R] ^ (parity && lo_hot[0] && hi_hot[0]);",
     "assign corrected_check[R] = check[R];", "sram_1c_beat"),
    ("lib/tm_mem_check.sv", "held_parity <= parity;", "held_parity <= '0;", "sram_2c_beat"),
]

caught = 0
missed = []
for number, (path, old, new, test) in enumerate(SEEDS):
    work = os.path.join(OUT, "seed%02d" % number)
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "rtl"))
    target = os.path.join(work, "rtl", path)
    text = open(target).read()
    if text.count(old) != 1:
        print("seed %02d: text not found once in %s" % (number, path))
        missed.append(number)
        continue
    open(target, "w").write(text.replace(old, new))
    run = subprocess.run([os.path.join(HERE, "run.sh"), os.path.join(work, "out"), os.path.join(work, "rtl")],
                         env=dict(os.environ, ONLY=test), capture_output=True, text=True)
    if run.returncode != 0 and "FAIL %s" % test in run.stdout:
        caught += 1
        print("seed %02d caught by %s: %s" % (number, test, path))
    else:
        missed.append(number)
        print("seed %02d MISSED by %s: %s" % (number, test, path))

print("%d passed, %d failed" % (caught, len(missed)))
sys.exit(1 if missed else 0)
