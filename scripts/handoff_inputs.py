#!/usr/bin/env python3
# ============================================================================
# handoff_inputs.py  Sign-off's constraints and parasitics for the hand-off
# ============================================================================

import argparse
import glob
import hashlib
import json
import os
import shutil
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------

class ConfigError(Exception):
    pass


def read_config(path, values):
    """A configuration and the files it includes, in the order sign-off reads them."""
    try:
        with open(path, "rb") as file:
            config = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ConfigError(f"{path} can't be read ({error})")
    values = {**config.get("vars", {}), **values}
    included = config.get("include", [])
    configs = [config]
    for name in [included] if isinstance(included, str) else included:
        for key, value in values.items():
            name = name.replace(f"${key}", str(value))
        name = os.path.expandvars(name)
        if "$" in name:
            raise ConfigError(f"{path}: include {name} names an unknown variable")
        paths = sorted(glob.glob(name))
        if not paths:
            raise ConfigError(f"{path}: include {name} matches no file")
        for included_path in paths:
            configs += read_config(included_path, values)
    return configs


def copy_sdc(args):
    values = dict(pair.partition("=")[::2] for pair in args.define)
    try:
        configs = read_config(args.config, values)
    except ConfigError as error:
        print(error, file=sys.stderr)
        return 1
    modes = [mode for config in configs for mode in config.get("mode", [])]
    if not modes:
        print(f"{args.config} has no [[mode]] entry", file=sys.stderr)
        return 1
    os.makedirs(args.out, exist_ok=True)
    for mode in modes:
        sources = mode.get("sdc", [])
        if not sources:
            print(f"{args.config}: mode {mode.get('name')} names no SDC", file=sys.stderr)
            return 1
        for number, source in enumerate(sources, 1):
            suffix = "" if len(sources) == 1 else f".{number}"
            target = os.path.join(args.out, f"{args.level}.{mode['name']}{suffix}.sdc")
            shutil.copyfile(source, target)
            print(f"{mode['name']:<8} {source} -> {target}")
    return 0


def mode_sdc(args):
    """Prints the one SDC file of a mode, for the own checks that time the level."""
    values = dict(pair.partition("=")[::2] for pair in args.define)
    try:
        configs = read_config(args.config, values)
    except ConfigError as error:
        print(error, file=sys.stderr)
        return 1
    found = [mode.get("sdc", []) for config in configs for mode in config.get("mode", []) if mode.get("name") == args.mode]
    if len(found) != 1 or len(found[0]) != 1:
        print(f"{args.config} names no single SDC file for mode {args.mode}", file=sys.stderr)
        return 1
    print(found[0][0])
    return 0


# ----------------------------------------------------------------------------
# Sign-off's parasitics of this layout
# ----------------------------------------------------------------------------

def signoff_spef(args):
    """Prints sign-off's SPEF of the corner when sign-off read this very DEF."""
    spef = os.path.join(args.signoff, "parasitics", f"{args.corner}.spef")
    report = os.path.join(args.signoff, "report.json")
    if not os.path.exists(spef) or not os.path.exists(report):
        print(f"no sign-off parasitics in {args.signoff}", file=sys.stderr)
        return 0
    inputs = json.load(open(report)).get("inputs", {})
    wanted = os.path.normpath(args.def_file)
    # An ECO's sign-off also records the final DEF that it started from, so
    # the DEF is matched by its folder, not by the level's name.
    folder = os.path.basename(os.path.dirname(wanted))
    recorded = [value for key, value in inputs.items()
                if os.path.normpath(key) == wanted or key.endswith(f"/{folder}/final.def")]
    if len(recorded) != 1:
        print(f"{report} records no single final.def of {folder}", file=sys.stderr)
        return 0
    if recorded[0] != sha256(args.def_file):
        print(f"sign-off in {args.signoff} read another layout than {args.def_file}", file=sys.stderr)
        return 0
    print(spef)
    return 0


# ----------------------------------------------------------------------------
# Views handed on unchanged
# ----------------------------------------------------------------------------

def same_files(args):
    if len(args.pairs) % 2:
        print("FAIL           same: files must come in pairs", file=sys.stderr)
        return 1
    failed = 0
    for copy, original in zip(args.pairs[0::2], args.pairs[1::2]):
        if os.path.exists(copy) and os.path.exists(original) and sha256(copy) == sha256(original):
            print(f"ok             {copy} is {original}")
        else:
            print(f"FAIL           {copy} is not {original}")
            failed += 1
    print(f"handoff same: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Index of a level's hand-off folder
# ----------------------------------------------------------------------------

def manifest(args):
    names = sorted(name for name in os.listdir(args.dir)
                   if os.path.isfile(os.path.join(args.dir, name)) and name != "manifest.txt")
    with open(os.path.join(args.dir, "manifest.txt"), "w") as out:
        out.write(f"# manifest.txt  Hand-off of {args.level}, written by make handoff\n")
        out.write(f"# {'file':<30} {'bytes':>12}  sha256\n")
        for name in names:
            path = os.path.join(args.dir, name)
            out.write(f"{name:<32} {os.path.getsize(path):>12}  {sha256(path)}\n")
    print(f"manifest of {len(names)} files in {args.dir}/manifest.txt")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="copy each mode's SDC of a sign-off configuration")
    sdc.add_argument("--config", required=True)
    sdc.add_argument("--define", nargs="*", default=[], metavar="NAME=VALUE", help="as signoff run -D")
    sdc.add_argument("--level", required=True)
    sdc.add_argument("--out", required=True)
    single = commands.add_parser("mode-sdc", help="the SDC file of one mode of a sign-off configuration")
    single.add_argument("--config", required=True)
    single.add_argument("--define", nargs="*", default=[], metavar="NAME=VALUE", help="as signoff run -D")
    single.add_argument("--mode", required=True)
    spef = commands.add_parser("signoff-spef", help="sign-off's SPEF of a corner, if made from this DEF")
    spef.add_argument("--signoff", required=True, help="sign-off's output folder of the level")
    spef.add_argument("--level", required=True)
    spef.add_argument("--def", dest="def_file", required=True)
    spef.add_argument("--corner", required=True)
    same = commands.add_parser("same", help="each copy equals its original")
    same.add_argument("pairs", nargs="+", metavar="COPY ORIGINAL")
    index = commands.add_parser("manifest", help="list a hand-off folder with checksums")
    index.add_argument("--dir", required=True)
    index.add_argument("--level", required=True)
    args = parser.parse_args()
    commands = {"sdc": copy_sdc, "mode-sdc": mode_sdc, "signoff-spef": signoff_spef, "same": same_files, "manifest": manifest}
    return commands[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
