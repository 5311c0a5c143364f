#!/usr/bin/env python3
# ============================================================================
# run_models.py   Check the Murphi models and their mutants with rumur
# ============================================================================

import pathlib
import shutil
import subprocess
import sys
import time

MODEL_DIR = pathlib.Path(__file__).resolve().parent
BUILD_DIR = MODEL_DIR.parent.parent / "build" / "murphi"
TIME_LIMIT = 300
THREADS = "4"

# model, rumur options
MODELS = [
    ("lcas_messages", []),
    ("context_pipeline", ["--deadlock-detection", "off"]),
]

# Each mutant changes one text of a model, which must then fail with the
# given message. It shows that the check behind the message can fail.
MUTANTS = [
    ("lcas_messages", "rs_ack_with_acceptance",
     "  RS_ACK_RULE:   0;", "  RS_ACK_RULE:   1;",
     'liveness property "source can complete every add and remove" violated'),
    ("lcas_messages", "rs_ack_carrying_set",
     "  RS_ACK_RULE:   0;", "  RS_ACK_RULE:   2;",
     'liveness property "source can complete every add and remove" violated'),
    ("lcas_messages", "change_one_multiframe_late",
     "  CHANGE_DELAY:  0;", "  CHANGE_DELAY:  1;",
     "payload slot filled by the source but not read"),
    ("lcas_messages", "add_without_add",
     "    word[m].ctrl := ADD;", "    word[m].ctrl := NORM;",
     "sink: CTRL step not expected in this state"),
    ("lcas_messages", "rs_ack_every_multiframe",
     "  if rs_ack_toggles(old_table, current_table) then",
     "  if true then",
     "source: RS-Ack toggled with no change outstanding"),
    ("lcas_messages", "every_carrier_eos",
     "        table[m].ctrl := NORM;", "        table[m].ctrl := EOS;",
     'invariant "one EOS at most" failed'),
    ("context_pipeline", "one_update_bypassed",
     "  CONTEXT_BYPASS:  2;", "  CONTEXT_BYPASS:  1;",
     "context read that met its own write was used"),
    ("context_pipeline", "oldest_update_first",
     "  NEWEST_FIRST:    true;", "  NEWEST_FIRST:    false;",
     "update does not see every earlier byte of its member"),
    ("context_pipeline", "table_not_bypassed",
     "  TABLE_BYPASS:    true;", "  TABLE_BYPASS:    false;",
     "group reference is not the maximum accepted position"),
    ("context_pipeline", "back_to_back_write_dropped",
     "  if write_now.valid then\n    context_ram",
     "  if write_now.valid & !(write1.valid & write1.member = write_now.member) then\n    context_ram",
     'invariant "no update lost" failed'),
]


def check(name, source, options):
    """Build one model and run it; return (passed, summary lines, text)."""
    c_file = BUILD_DIR / f"{name}.c"
    binary = BUILD_DIR / name
    subprocess.run(["rumur", "--threads", THREADS, *options,
                    "--output", str(c_file), str(source)], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(binary), str(c_file),
                    "-lpthread"], check=True)

    start = time.monotonic()
    try:
        run = subprocess.run([str(binary)], capture_output=True, text=True,
                             timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return False, [f"{name}: over {TIME_LIMIT} s"], ""
    seconds = time.monotonic() - start

    text = run.stdout + run.stderr
    (BUILD_DIR / f"{name}.log").write_text(text)
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    explored = [line for line in lines if "rules fired in" in line]
    summary = [f"{name}: {line}" for line in explored[-1:]]
    summary.append(f"{name}: {seconds:.1f} s wall")
    return "No error found." in lines, summary, text


def main():
    if shutil.which("rumur") is None or shutil.which("cc") is None:
        print("FAIL: rumur or cc not found")
        return 1
    BUILD_DIR.mkdir(parents=True, exist_ok=True)
    failures = 0

    # models
    for name, options in MODELS:
        passed, summary, _ = check(name, MODEL_DIR / f"{name}.m", options)
        print("\n".join(summary))
        print(f"{name}: {'PASS' if passed else 'FAIL'}")
        failures += not passed

    # mutants
    options_of = dict(MODELS)
    for model, mutant, old, new, message in MUTANTS:
        text = (MODEL_DIR / f"{model}.m").read_text()
        if text.count(old) != 1:
            print(f"{model}.{mutant}: FAIL (text to change found {text.count(old)} times)")
            failures += 1
            continue
        source = BUILD_DIR / f"{model}.{mutant}.m"
        source.write_text(text.replace(old, new))
        passed, _, output = check(f"{model}.{mutant}", source, options_of[model])
        caught = not passed and message in output
        print(f"{model}.{mutant}: {'caught' if caught else 'FAIL (not caught)'}: {message}")
        failures += not caught

    print("murphi: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
