#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# faults.py : faulty RTL copies for the reset checks
# ------------------------------------------------------------------------------

import argparse
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[3]
FILES = ["veq_sync2.sv", "veq_reset_sync.sv", "veq_ahb_slave.sv", "veq_ahb_cdc.sv", "veq_regs.sv"]

# Edits are made on the RTL of one fixed revision, so their text stays valid
# while the RTL moves on. The first fault is that revision as it stands, with
# a second core reset answered by the handshake of the first.
FAULTS = {
    "handshake_reused": {
        "edits": [],
        "expect": ["core_fresh cleared on an ahb_seen answer from before the core reset",
                   "before the handshake of the core reset",
                   "handshake of the second core reset never ended"],
    },
    "accept_in_reset": {
        "edits": [
            ("veq_ahb_cdc.sv", "assign accept = req_sync & !core_fresh & !busy & !ack;",
             "assign accept = req_sync & !busy & !ack;"),
            ("veq_ahb_cdc.sv", "      cmd_valid  <= 1'b0;\n    end else begin",
             "      cmd_valid  <= accept;\n    end else begin"),
        ],
        "expect": ["access performed in core reset"],
    },
    "window_in_reset": {
        "edits": [
            ("veq_regs.sv", "    if (rst) begin\n      ev_reinit       <= 1'b0;",
             "    if (1'b0) begin\n      ev_reinit       <= 1'b0;"),
            ("veq_regs.sv", "    if (rst) begin\n      kernel_req   <= 1'b0;",
             "    if (1'b0) begin\n      kernel_req   <= 1'b0;"),
        ],
        "expect": ["memory window written in core reset", "event raised in core reset"],
    },
    "config_reset_value": {
        "edits": [
            ("veq_regs.sv", "MU_RESET    = 28'h400_0000", "MU_RESET    = 28'h400_0001"),
        ],
        "expect": ["configuration changed in core reset"],
    },
    "abandon_okay": {
        "edits": [
            ("veq_ahb_cdc.sv", "assign access_error = abandon | reply_error | fresh_sync;",
             "assign access_error = reply_error;"),
        ],
        "expect": ["without a reply from the core",
                   "in the first hclk cycle after a core reset answered OKAY"],
    },
    "request_kept": {
        "edits": [
            ("veq_ahb_cdc.sv", "req           <= raise | (req & !ack_sync & !fresh_sync);",
             "req           <= raise | (req & !ack_sync);"),
            ("veq_ahb_cdc.sv", "assign abandon = (pending & blocked) | (req & fresh_sync);",
             "assign abandon = pending & blocked;"),
            ("veq_ahb_cdc.sv", "quiet_history <= {quiet_history[0], !req & !ahb_seen & !ack_sync};",
             "quiet_history <= {quiet_history[0], !ahb_seen & !ack_sync};"),
            ("veq_ahb_cdc.sv", "ahb_seen      <= fresh_sync & (ahb_seen | (quiet & !req));",
             "ahb_seen      <= fresh_sync & (ahb_seen | quiet);"),
            ("veq_ahb_cdc.sv", "core_fresh <= core_fresh & !(seen_sync & !req_sync);",
             "core_fresh <= core_fresh & !seen_sync;"),
        ],
        "expect": ["answered across a core reset",
                   "no transfer end to place a core reset release on",
                   "accesses in the first hclk cycle after the two releases"],
    },
}


def write(revision, folder):
    for name, fault in FAULTS.items():
        rtl = folder / name / "rtl"
        rtl.mkdir(parents=True, exist_ok=True)
        texts = {}
        for file in FILES:
            texts[file] = subprocess.run(["git", "-C", str(REPO), "show", f"{revision}:rtl/{file}"],
                                         check=True, capture_output=True, text=True).stdout
        for file, old, new in fault["edits"]:
            if texts[file].count(old) != 1:
                sys.exit(f"{name}: edit not found once in {file}: {old}")
            texts[file] = texts[file].replace(old, new)
        for file, text in texts.items():
            (rtl / file).write_text(text)


def check(name, log):
    text = log.read_text()
    missing = [message for message in FAULTS[name]["expect"] if message not in text]
    for message in missing:
        print(f"{name}: no '{message}' in {log}")
    if missing:
        return 1
    print(f"{name}: detected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Faulty RTL copies for the reset checks of the AHB bench.")
    parser.add_argument("--list", action="store_true", help="print the fault names")
    parser.add_argument("--write", nargs=2, metavar=("REVISION", "FOLDER"), help="write the copies")
    parser.add_argument("--check", nargs=2, metavar=("FAULT", "LOG"), help="look for the expected errors")
    args = parser.parse_args()
    if args.list:
        print(" ".join(FAULTS))
    if args.write:
        write(args.write[0], Path(args.write[1]))
    if args.check:
        return check(args.check[0], Path(args.check[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
