#!/usr/bin/env python3
# ============================================================================
# signoff_records.py  Sign-off records of an ECO read by the hand-off
# ============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
from integration_tables import signoff_figures  # noqa: E402

failures = []


def judge(passed, text):
    print(f"{'ok' if passed else 'FAIL':<14} {text}")
    if not passed:
        failures.append(text)


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file:
        file.write(text)


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


# ----------------------------------------------------------------------------
# Layouts and a sign-off folder
# ----------------------------------------------------------------------------

# An ECO's record lists the final DEF it started from beside its own, as
# sign-off's frozen check reads both.
def make_case(out, eco_digest):
    release_def = os.path.join(out, "arras_amq", "final.def")
    eco_def = os.path.join(out, "arras_amq_eco1", "final.def")
    write(release_def, "DESIGN arras_amq ;\n# release layout\n")
    write(eco_def, "DESIGN arras_amq ;\n# ECO layout\n")
    folder = os.path.join(out, "signoff", "arras_amq-eco1")
    write(os.path.join(folder, "parasitics", "SS.spef"), "*SPEF \"IEEE 1481-1998\"\n")
    record = {"name": "arras_amq-eco1",
              "figures": {"ir_drop_pct": 1.25, "ir_drop_mv": 8.75},
              "inputs": {release_def: digest(release_def), eco_def: eco_digest(eco_def)}}
    write(os.path.join(folder, "report.json"), json.dumps(record, indent=1))
    return eco_def, folder


def signoff_spef(folder, def_path):
    result = subprocess.run([sys.executable, "-B", os.path.join(SCRIPTS, "handoff_inputs.py"), "signoff-spef",
                             "--signoff", folder, "--level", "arras_amq", "--def", def_path, "--corner", "SS"],
                            capture_output=True, text=True)
    return result.stdout.strip(), result.stderr.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ECO's own record
    eco_def, folder = make_case(os.path.join(args.out, "good"), digest)
    spef, message = signoff_spef(folder, eco_def)
    judge(spef == os.path.join(folder, "parasitics", "SS.spef"),
          f"ECO record: sign-off's SPEF chosen among two final DEFs ({spef or message})")
    figures = signoff_figures(folder, eco_def)
    judge(bool(figures) and figures.get("ir_drop_pct") == 1.25, f"ECO record: IR figures {figures}")

    # Record of another ECO layout than the one handed off
    eco_def, folder = make_case(os.path.join(args.out, "bad"), lambda path: "0" * 64)
    spef, message = signoff_spef(folder, eco_def)
    judge(spef == "" and "read another layout" in message, f"record of another layout: no SPEF ({spef or message})")
    figures = signoff_figures(folder, eco_def)
    judge(figures is None, f"record of another layout: no IR figures ({figures})")

    print(f"signoff records: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
