#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the link RTL and check that a testbench catches it."""
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = (pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "link" / "mutants").resolve()

# name, file, original text, planted text, bench that must fail
MUTANTS = [
    ("crc-polynomial", "wcd_link_pkg.sv", "32'h04C1_1DB7", "32'h04C1_1DB6", "tb_link"),
    ("nak-repeated", "wcd_link_rx.sv", "nak_count <= nak_count + 4'd1;\n          nak_armed <= 1'b0;",
     "nak_count <= nak_count + 4'd1;", "tb_link_rx"),
    ("commit-early", "wcd_link_req_fifo.sv", "if (commit) commit_pos <= write_pos;",
     "if (write) commit_pos <= write_pos + 10'd1;", "tb_link_rx"),
    ("no-replay", "wcd_link_tx.sv", "assign rewind = going_up || (up && (peer_nak_event || timer_expired));",
     "assign rewind = going_up;", "tb_link"),
    ("no-flush", "wcd_link_endpoint.sv", ".rd_flush(rx_state != RX_RUN)", ".rd_flush(1'b0)", "tb_link"),
    ("unknown-up", "wcd_link_endpoint.sv", ".in({restart_toggle, up_held})", ".in({restart_toggle, up})",
     "tb_link_xcheck"),
    ("init-while-zeroing", "wcd_link_endpoint.sv", "hold <= rst_core_local || !core_ready || !decoder_seen",
     "hold <= rst_core_local || !decoder_seen", "tb_link"),
    ("init-before-decoder", "wcd_link_endpoint.sv", "hold <= rst_core_local || !core_ready || !decoder_seen",
     "hold <= rst_core_local || !core_ready", "tb_link"),
    ("reset-needs-edge", "wcd_link_reset_sync.sv", "logic [1:0] stages = 2'b11;", "logic [1:0] stages;",
     "tb_link_powerup"),
    ("no-renumber", "wcd_link_tx.sv", "if (renumber) seq_offset <= report_q.peer_ack - acked;", "", "tb_link"),
    ("soft-tx-ignored", "wcd_link_endpoint.sv", ".hold(!tx_locked_core || soft_tx_reset)", ".hold(!tx_locked_core)",
     "tb_link"),
    ("ack-on-taken", "wcd_link_endpoint.sv", "if ((host_req_done || flushing",
     "if (((host_req_valid && host_req_ready) || flushing", "tb_mirror_link"),
    ("no-discard", "wcd_link_tx.sv", "assign restart = going_up && peer_lost;", "assign restart = 1'b0;",
     "tb_mirror_link"),
    ("epoch-ignored", "wcd_link_tx.sv", "(epoch_known && report_q.peer_epoch != epoch_last)", "1'b0",
     "tb_mirror_link"),
    ("restart-on-every-up", "wcd_link_tx.sv", "peer_lost <= fresh_seen", "peer_lost <= 1'b1 || fresh_seen",
     "tb_mirror_link"),
    ("send-during-reload", "wcd_link_tx.sv", "!rewind && !rewind_q &&", "!rewind &&", "tb_link"),
]

# bench: top module, testbench files, extra Verilator flags, whether it needs the gearing
BENCHES = {
    "tb_link_rx": ("tb_link_rx", ["tb_link_rx.sv"], [], False),
    "tb_link": ("tb_link", ["tb_link_traffic.sv", "tb_link.sv"], [], False),
    "tb_link_powerup": ("tb_link", ["tb_link_traffic.sv", "tb_link.sv"], ["-GPOWER_UP_RESET=1"], False),
    "tb_link_xcheck": ("tb_link_xcheck", ["tb_link_xcheck.sv"], [], False),
    "tb_mirror_link": ("tb_mirror_link", ["tb_mirror_records.sv", "tb_mirror_link.sv"], [], True),
}

PHY = {"wcd_host_link.sv", "wcd_link_rx_phy.sv", "wcd_link_tx_phy.sv"}


def sources(rtl, gearing):
    files = [ROOT / "rtl" / "wcd_pkg.sv", rtl / "wcd_link_pkg.sv"]
    files += sorted(p for p in rtl.glob("*.sv") if p.name != "wcd_link_pkg.sv" and (gearing or p.name not in PHY))
    if gearing:
        files = sorted((ROOT / "rtl" / "prim").glob("*.sv")) + files + [ROOT / "rtl" / "mirror" / "wcd_mirror_link.sv"]
    return [str(f) for f in files]


def run_bench(bench, rtl, work):
    top, files, flags, gearing = BENCHES[bench]
    tb = [str(ROOT / "tb" / "unit" / "link" / f) for f in files]
    binary = work / bench
    if bench == "tb_link_xcheck":
        build = ["iverilog", "-g2012", "-o", str(binary), "-s", top] + sources(rtl, gearing) + tb
        run = ["vvp", "-n", str(binary)]
    else:
        build = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-j", "3",
                 "--Mdir", str(work / "obj"), "--top-module", top, "-o", str(binary)] + flags + \
            sources(rtl, gearing) + tb
        run = [str(binary), "+verilator+quiet"]
    if subprocess.run(build, capture_output=True).returncode != 0:
        return "build failed"
    result = subprocess.run(run, capture_output=True, text=True, timeout=600)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    if result.returncode != 0 or failures:
        return "caught: " + (failures[0] if failures else "nonzero exit")
    return None


def main():
    missed = 0
    for name, file, original, planted, bench in MUTANTS:
        work = BUILD / name
        shutil.rmtree(work, ignore_errors=True)
        rtl = work / "rtl"
        shutil.copytree(ROOT / "rtl" / "link", rtl)
        text = (rtl / file).read_text()
        if original not in text:
            print(f"{name}: original text not found in {file}")
            missed += 1
            continue
        (rtl / file).write_text(text.replace(original, planted, 1))
        verdict = run_bench(bench, rtl, work)
        if verdict is None or verdict == "build failed":
            missed += 1
            print(f"{name}: NOT caught by {bench} ({verdict or 'bench passed'})")
        else:
            print(f"{name}: {bench} {verdict}")
    print(f"{len(MUTANTS) - missed} of {len(MUTANTS)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
