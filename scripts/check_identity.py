#!/usr/bin/env python3
"""The hand-off database and GDS against the layout that sign-off judged.

The GDS must be the file that the sign-off configuration names, byte for
byte. The database must be the one that its DEF was written from: its checksum
must be the one recorded when the DEF was written, where the layout has
that record, and a DEF written again from it must equal that DEF, but for
the writer's own stamp. The sign-off report of this build folder must record
the checksums of both files (the whole run of make signoff records them when
the build folder lies in the checkout), and the files are compared with those
too.

usage: check_identity.py CONFIG BUILD VIEWS DESIGN DEF_FROM_DB [LAYOUT]
"""
import hashlib
import json
import re
import pathlib
import sys
import tomllib


def digest(path, skip_stamp=False):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if skip_stamp and line.startswith(b"# generated-by:"):
                continue
            sha.update(line)
    return sha.hexdigest()


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__.strip().splitlines()[-1])
    config, build, views, design, def_from_db = sys.argv[1:6]
    layout = sys.argv[6] if len(sys.argv) == 7 else str(pathlib.Path(build, "layout"))
    with open(config, "rb") as handle:
        files = tomllib.load(handle).get("files", {})
    failures = 0

    def report(status, rule, text):
        nonlocal failures
        failures += status == "FAIL"
        print(f"{status} {rule} {text}")

    named = {}
    for key in ("def", "gds"):
        if key not in files:
            report("FAIL", key, f"{config} names no {key} under [files]")
            continue
        named[key] = pathlib.Path(files[key].replace("$build", build))
        if not named[key].is_file():
            report("FAIL", key, f"{named[key]} is missing")
            del named[key]

    gds = pathlib.Path(views, f"{design}.gds")
    if "gds" in named:
        same = gds.is_file() and digest(gds) == digest(named["gds"])
        report("PASS" if same else "FAIL", "gds", f"{gds} {'equals' if same else 'differs from'} {named['gds']}")
    if "def" in named:
        same = pathlib.Path(def_from_db).is_file() and \
            digest(def_from_db, skip_stamp=True) == digest(named["def"], skip_stamp=True)
        report("PASS" if same else "FAIL", "odb",
               f"DEF written from {views}/{design}.odb {'equals' if same else 'differs from'} {named['def']}")

    recorded_sums = pathlib.Path(layout, "final.sha256")
    database = pathlib.Path(views, f"{design}.odb")
    if recorded_sums.is_file():
        sums = dict(reversed(line.split()) for line in recorded_sums.read_text().splitlines() if line.strip())
        same = database.is_file() and sums.get("final.odb") == digest(database)
        report("PASS" if same else "FAIL", "odb_sum",
               f"{database} {'has' if same else 'lacks'} the checksum recorded when final.def was written")
    else:
        print(f"NOTE odb_sum {recorded_sums} is missing (a layout built before it was recorded), so the database "
              "rests on the DEF comparison alone")

    reports = [path for path in [pathlib.Path(build, "signoff", "report.json")] if path.is_file()]
    checked = 0
    for path in reports:
        try:
            inputs = json.loads(path.read_text()).get("inputs", {})
        except (OSError, ValueError) as error:
            report("FAIL", "report", f"{path} can't be read: {error}")
            continue
        for key, file in named.items():
            recorded = next((sha for name, sha in inputs.items()
                             if pathlib.Path(name).resolve() == file.resolve()), None)
            if recorded is None or not re.fullmatch(r"[0-9a-f]{64}", str(recorded)):
                continue
            checked += 1
            same = recorded == digest(file)
            report("PASS" if same else "FAIL", "report",
                   f"{file} {'matches' if same else 'does not match'} the checksum that {path} records")
    if checked == 0:
        report("FAIL", "report", f"no sign-off report under {build} records these files, so none was compared")

    for path in sorted(pathlib.Path(views).glob(f"{design}*")):
        if path.is_file():
            print(f"SHA256 {digest(path)} {path.name}")
    print("CHECK FAIL" if failures else "CHECK PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
