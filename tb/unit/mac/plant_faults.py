"""Plant each fault in a copy of the MAC sources and require the testbench to fail."""

import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "mac" / "faults"

FAULTS = [
    ("gw_mac_tx.sv", "short_gap ? 4'd8 : 4'd12", "short_gap ? 4'd8 : 4'd11",
     "inter-frame gap one byte short"),
    ("gw_mac_rx.sv", "32'hDEBB20E3", "32'hDEBB20E2", "wrong CRC residue"),
    ("gw_mac_rx.sv", "!accept || even ? 2'b11 : 2'b01", "2'b11", "odd frame ends with keep 2'b11"),
    ("gw_mac_rx.sv", "length > 11'd1522", "length > 11'd1523", "oversize limit one byte high"),
    ("gw_mac_rx.sv", "room_for_data <= wr_level <= DATA_LIMIT;", "room_for_data <= 1'b1;",
     "receive FIFO space not checked"),
    ("gw_mac_rx.sv", "DATA_LIMIT = (1 << FIFO_LOG2) - 4;", "DATA_LIMIT = (1 << FIFO_LOG2) - 1;",
     "receive FIFO data limit three places high"),
    ("gw_mac_rx_out.sv", "end else if (rx_down && in_frame) begin",
     "end else if (1'b0 && rx_down && in_frame) begin", "no truncated beat after clock loss"),
    ("gw_mac_link.sv", "status[2:1] == 2'b10", "status[2:1] != 2'b00", "100 Mb/s taken as link up"),
    ("gw_mac_link.sv", "else link_up <= !rx_down && !clock_lost;", "else link_up <= !rx_down;",
     "link_up ignores clock loss"),
    ("gw_mac_link.sv", "loss_held <= clock_lost && !rx_down;", "loss_held <= 1'b0;",
     "clock loss forgotten when the clock returns"),
    ("gw_mac_link.sv", "assign status_now = !loss_held_at_rx", "assign status_now = 1'b1",
     "held clock loss not seen by the receiver"),
    ("gw_mac_tx_in.sv", "pending + (reset_over ? accepted - retired : 8'd0)", "pending + 8'd0",
     "frames lost at a transmit reset not counted"),
    ("gw_mac_tx.sv", "assign sent = last_out || ended;", "assign sent = last_loaded || ended;",
     "frame counted sent when its last byte is loaded"),
    ("gw_mac_rx.sv", "wr_data.fcs_bad <= 1'b1;", "wr_data.truncated <= 1'b1;",
     "frame cut for space closed truncated"),
    ("gw_mac_rx_fifo.sv", "rd_level >= (DEPTH_LOG2 + 1)'(BACKLOG);", "rd_level >= (DEPTH_LOG2 + 1)'(BACKLOG + 8);",
     "backlog raised eight beats late"),
    ("gw_mac_rx_fifo.sv", "else rd_backlog <= !wr_down && rd_level", "else rd_backlog <= 1'b0 && rd_level",
     "backlog never raised"),
]


def run(index, fault):
    name, old, new, description = fault
    work = BUILD / str(index)
    shutil.rmtree(work, ignore_errors=True)
    (work / "mac").mkdir(parents=True)
    for source in (ROOT / "rtl" / "mac").glob("*.sv"):
        text = source.read_text()
        if source.name == name:
            if text.count(old) != 1:
                return index, description, "not planted"
            text = text.replace(old, new)
        (work / "mac" / source.name).write_text(text)
    sources = [HERE / "tb_gw_mac.sv", ROOT / "rtl" / "gw_pkg.sv"]
    sources += [ROOT / "rtl" / "lib" / f for f in
                ("gw_sync.sv", "gw_reset_sync.sv", "gw_reset_fanout.sv", "gw_fifo.sv", "gw_async_fifo.sv")]
    sources += sorted((work / "mac").glob("*.sv"))
    sources += [HERE / f for f in ("ecp5_cells.sv", "rgmii_phy_model.sv", "mac_lane.sv")]
    build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "tb.vvp"), "-s", "tb_gw_mac"]
                           + [str(s) for s in sources], capture_output=True, text=True)
    if build.returncode != 0:
        return index, description, "does not build"
    sim = subprocess.run(["vvp", "-n", str(work / "tb.vvp")], capture_output=True, text=True)
    (work / "sim.log").write_text(sim.stdout + sim.stderr)
    passed = any(line.startswith("tb_gw_mac: PASS") for line in sim.stdout.splitlines())
    return index, description, "MISSED" if passed else "caught"


with concurrent.futures.ThreadPoolExecutor(max_workers=len(FAULTS)) as pool:
    results = sorted(pool.map(lambda item: run(*item), enumerate(FAULTS)))

for index, description, verdict in results:
    print(f"{index}  {verdict:14s} {description}")
sys.exit(0 if all(verdict == "caught" for _, _, verdict in results) else 1)
