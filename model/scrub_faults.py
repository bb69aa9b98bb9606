#!/usr/bin/env python3
"""Faulty copies of the scrub engine model, each of which must fail its own check.

make model-faults writes each copy into build/model/faults, builds it with rumur and
runs it. A copy passes this test only when its checker reports the named assertion;
a copy that finds no error, fails elsewhere, or runs past the time limit is a miss.
"""
import os
import subprocess
import sys

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "murphi", "scrub.m")
OUT = sys.argv[1] if len(sys.argv) > 1 else "build/model/faults"
THREADS = os.environ.get("MODEL_THREADS", "4")
TIMEOUT = 300

# name: (list of (text in the model, faulty text), assertion that must fail)
FAULTS = {
    # the scrub buffer's superseded mark is never set
    "no_mark": ([("        engine.superseded := true;\n        engine.writer := marked_by;",
                  "        engine.writer := marked_by;")],
                "scrub rewrite over a newer write"),
    # the mark is cleared again at the capture, so a write between the scrub read's
    # issue and beat 0's capture is lost
    "mark_cleared_at_capture": ([("        engine.state := CORRECT;\n        engine.data := slots[returned].data;",
                                  "        engine.state := CORRECT;\n        engine.superseded := false;\n        engine.data := slots[returned].data;")],
                                "scrub rewrite over a newer write"),
    # the next scrub request is raised and admitted while the scrub buffer still holds
    # the last line (both the rate timer's guard and the admission's)
    "next_scrub_before_buffer_free": ([("  return scrub_valid & !scrub_busy & engine.state = IDLE;\nend;",
                                        "  return scrub_valid & !scrub_busy;\nend;"),
                                       ('rule "scrub request"\n  !scrub_valid & !scrub_busy & engine.state = IDLE',
                                        'rule "scrub request"\n  !scrub_valid & !scrub_busy')],
                                      "scrub buffer busy when its line arrives"),
}


def main():
    os.makedirs(OUT, exist_ok=True)
    text = open(MODEL).read()
    missed = 0
    for name, (edits, assertion) in FAULTS.items():
        faulty = text
        for old, new in edits:
            if faulty.count(old) != 1:
                print(f"FAULT NOT BUILT: {name}: the model text to change was not found once")
                missed += 1
                break
            faulty = faulty.replace(old, new)
        else:
            source = os.path.join(OUT, name + ".m")
            open(source, "w").write(faulty)
            binary = os.path.join(OUT, name)
            subprocess.run(["rumur", "--threads", THREADS, "--colour", "off", "--output", binary + ".c", source],
                           check=True, stdout=subprocess.DEVNULL)
            subprocess.run(["cc", "-O2", "-mcx16", "-o", binary, binary + ".c", "-lpthread"], check=True)
            try:
                run = subprocess.run([binary], capture_output=True, text=True, timeout=TIMEOUT)
                log = run.stdout + run.stderr
            except subprocess.TimeoutExpired:
                log = "time-out"
            open(binary + ".log", "w").write(log)
            if f"Assertion failed" in log and assertion in log:
                print(f"FAULT CAUGHT: {name}: {assertion}")
            else:
                first = next((l.strip() for l in log.splitlines() if "failed" in l or "No error" in l or "undefined" in l), log.strip()[-200:])
                print(f"FAULT MISSED: {name}: {first}")
                missed += 1
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
