import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
DEF_SCRIPT = os.path.join(HERE, "write_stage_def.tcl")

# stage results in build order: level, stage, kind, file in the level's folder
STAGES = [
    ("acq_engine", "1_synth", "verilog", "1_synth.v"),
    ("acq_engine", "2_floorplan", "def", "2_floorplan.odb"),
    ("acq_engine", "3_place", "def", "3_place.odb"),
    ("acq_engine", "4_cts", "def", "4_cts.odb"),
    ("acq_engine", "5_grt", "def", "5_grt.odb"),
    ("acq_engine", "5_grt", "guides", "5_grt.odb"),
    ("acq_engine", "5_route", "def", "5_route.odb"),
    ("acq_engine", "5_repair", "def", "5_repair.odb"),
    ("acq_engine", "5_eco", "def", "5_eco.odb"),
    ("acq_engine", "6_final", "def", "6_final.odb"),
    ("acq_engine", "6_final", "verilog", "6_final.v"),
    ("acq_engine", "6_final", "spef_slow", "parasitics/6_final/slow.spef"),
    ("acq_engine", "6_final", "spef_fast", "parasitics/6_final/fast.spef"),
    ("acq_engine", "6_final", "gds", "6_final.gds"),
    ("acq_engine_b", "5_revb", "def", "5_revb.odb"),
    ("acq_engine_b", "6_final", "def", "6_final.odb"),
    ("acq_engine_b", "6_final", "verilog", "6_final.v"),
    ("acq_engine_b", "6_final", "spef_slow", "parasitics/6_final/slow.spef"),
    ("acq_engine_b", "6_final", "spef_fast", "parasitics/6_final/fast.spef"),
    ("acq_engine_b", "6_final", "gds", "6_final.gds"),
]

LEFT_OUT = [
    "verilog: the netlist file as written, with nothing left out.",
    "def: the DEF that write_def writes from the stage database, with nothing left out.",
    "guides: the route guides that write_guides writes from 5_grt.odb, with nothing left out.",
    "spef_slow, spef_fast: the SPEF file without its *DATE header line, which holds the time of the write.",
    "gds: the stream file with the time stamps of every BGNLIB and BGNSTR record set to zero, since they hold the time of the write.",
]

BUILD_LINE = re.compile(r"^# build commit ([0-9a-f]{7,40}), (\d+) threads$")
DIGEST_LINE = re.compile(r"^([0-9a-f]{64})  (\S+) (\S+) (\S+)$")

# GDSII record types
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05


class DigestError(Exception):
    pass


def file_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def spef_digest(path):
    sha = hashlib.sha256()
    dates = 0
    with open(path, "rb") as handle:
        first = handle.readline()
        if not first.startswith(b"*SPEF "):
            raise DigestError(f"{path} does not begin with *SPEF")
        sha.update(first)

        # header, up to its first blank line
        for line in iter(handle.readline, b""):
            if line.startswith(b"*DATE "):
                dates += 1
                continue
            sha.update(line)
            if not line.strip():
                break
        if dates != 1:
            raise DigestError(f"{path} has {dates} *DATE lines in its header, expected 1")

        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def gds_digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    if len(data) < 4 or data[2] != HEADER:
        raise DigestError(f"{path} does not begin with a GDSII HEADER record")

    position = 0
    end = None
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        record = data[position + 2]
        if length < 4 or length % 2:
            raise DigestError(f"{path}: record of {length} bytes at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise DigestError(f"{path}: time stamp record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
        position += length
        if record == ENDLIB:
            end = position
            break

    if end is None or end > len(data):
        raise DigestError(f"{path} ends without an ENDLIB record")
    if any(data[end:]):
        raise DigestError(f"{path} has {len(data) - end} bytes after ENDLIB that are not padding")
    return hashlib.sha256(data).hexdigest()


def write_def(database, work, name, guides):
    os.makedirs(work, exist_ok=True)
    def_file = os.path.join(work, name + ".def")
    guide_file = os.path.join(work, name + ".guide")
    log_file = os.path.join(work, name + ".log")
    for stale in (def_file, guide_file):
        if os.path.exists(stale):
            os.remove(stale)

    env = dict(os.environ, STAGE_DB=os.path.abspath(database), STAGE_DEF=def_file)
    if guides:
        env["STAGE_GUIDES"] = guide_file
    with open(log_file, "w") as log:
        run = subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", DEF_SCRIPT],
                             stdout=log, stderr=subprocess.STDOUT, env=env, timeout=1800)
    with open(log_file, errors="replace") as log:
        errors = [line.strip() for line in log if "[ERROR" in line or line.startswith("Error")]
    if run.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit code {run.returncode}"
        raise DigestError(f"DEF of {database} not written ({detail}), see {log_file}")

    # A DEF cut short by a crash would still be a file, so its last statement is read back.
    with open(def_file, "rb") as handle:
        handle.seek(max(0, os.path.getsize(def_file) - 64))
        if b"END DESIGN" not in handle.read():
            raise DigestError(f"{def_file} does not end with END DESIGN")
    if guides:
        if not os.path.isfile(guide_file) or os.path.getsize(guide_file) == 0:
            raise DigestError(f"no route guides written from {database}, see {log_file}")
    return def_file, guide_file


# one job per result file, which can give several kinds
def digest_job(level, stage, path, kinds, work):
    digests = {}
    if "def" in kinds or "guides" in kinds:
        def_file, guide_file = write_def(path, os.path.join(work, level), stage, "guides" in kinds)
        digests["def"] = file_digest(def_file)
        if "guides" in kinds:
            digests["guides"] = file_digest(guide_file)
    for kind in kinds:
        if kind == "verilog":
            digests[kind] = file_digest(path)
        elif kind.startswith("spef_"):
            digests[kind] = spef_digest(path)
        elif kind == "gds":
            digests[kind] = gds_digest(path)
    return digests


def stage_results(build, folders, levels=None):
    results = []
    for level, stage, kind, name in STAGES:
        if levels and level not in levels:
            continue
        if level not in folders:
            raise DigestError(f"no folder given for level {level}")
        results.append((level, stage, kind, os.path.join(build, folders[level], name)))
    return results


def compute(results, work, jobs):
    jobs_by_file = {}
    for level, stage, kind, path in results:
        if os.path.isfile(path):
            jobs_by_file.setdefault((level, stage, path), []).append(kind)

    digests = {}
    errors = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(digest_job, level, stage, path, kinds, work): (level, stage, kinds)
                   for (level, stage, path), kinds in jobs_by_file.items()}
        for future in concurrent.futures.as_completed(futures):
            level, stage, kinds = futures[future]
            try:
                for kind, digest in future.result().items():
                    digests[(level, stage, kind)] = digest
            except (DigestError, OSError, subprocess.TimeoutExpired) as error:
                for kind in kinds:
                    errors[(level, stage, kind)] = str(error)
    return digests, errors


def read_manifest(path):
    entries = {}
    order = []
    build = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                match = BUILD_LINE.match(line)
                if match:
                    build = (match.group(1), int(match.group(2)))
                continue
            match = DIGEST_LINE.match(line)
            if not match:
                raise DigestError(f"{path}:{number} is not a digest line: {line!r}")
            key = match.group(2, 3, 4)
            if key in entries:
                raise DigestError(f"{path}:{number} repeats {' '.join(key)}")
            entries[key] = match.group(1)
            order.append(key)
    if build is None:
        raise DigestError(f"{path} has no '# build commit ..., N threads' line")
    if not entries:
        raise DigestError(f"{path} has no digest lines")
    return build, entries, order


def write_command(options):
    if not re.fullmatch(r"[0-9a-f]{7,40}", options.commit):
        raise DigestError(f"build commit {options.commit!r} is not a commit hash")
    if options.threads < 1:
        raise DigestError(f"thread count {options.threads} is not positive")
    results = stage_results(options.build, options.folders)

    missing = [path for _, _, _, path in results if not os.path.isfile(path)]
    for path in dict.fromkeys(missing):
        print(f"FAIL  missing {path}")
    if missing:
        raise DigestError(f"{len(set(missing))} stage results missing, no manifest written")

    digests, errors = compute(results, options.work, options.jobs)
    for key, error in errors.items():
        print(f"FAIL  {' '.join(key)}  {error}")
    if errors:
        raise DigestError(f"{len(errors)} digests not computed, no manifest written")

    lines = [
        "# Stage digests (SHA-256) of acq_engine and acq_engine_b, generated by make manifest",
        "# (scripts/stage_digests.py write). Do not edit.",
        f"# build commit {options.commit}, {options.threads} threads",
    ]
    lines += [f"# {text}" for text in LEFT_OUT]
    lines += [f"{digests[key[:3]]}  {' '.join(key[:3])}" for key in results]

    temporary = options.manifest + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, options.manifest)
    for line in lines[len(lines) - len(results):]:
        print(line)
    print(f"manifest: {len(results)} stage results written to {options.manifest}")
    return 0


def check_command(options):
    try:
        (commit, threads), expected, order = read_manifest(options.manifest)
    except (OSError, UnicodeDecodeError, DigestError) as error:
        print(f"FAIL  manifest unreadable: {error}")
        return 1
    print(f"manifest: build commit {commit}, {threads} threads")

    results = stage_results(options.build, options.folders, options.levels)
    digests, errors = compute(results, options.work, options.jobs)
    if options.levels:
        order = [key for key in order if key[0] in options.levels]
        print(f"levels: {' '.join(options.levels)}")

    failed = []
    for level, stage, kind, path in results:
        key = (level, stage, kind)
        name = " ".join(key)
        if not os.path.isfile(path):
            print(f"FAIL  {name}  missing {path}")
        elif key in errors:
            print(f"FAIL  {name}  {errors[key]}")
        elif key not in expected:
            print(f"FAIL  {name}  {digests[key]} has no manifest line")
        elif digests[key] != expected[key]:
            print(f"FAIL  {name}  {digests[key]} expected {expected[key]}")
        else:
            print(f"PASS  {name}")
            continue
        failed.append(name)

    known = {result[:3] for result in results}
    for key in order:
        if key not in known:
            print(f"FAIL  {' '.join(key)}  manifest line with no stage result")
            failed.append(" ".join(key))

    if failed:
        print(f"first difference: {failed[0]}")
    print(f"repeat: {len(results) + len(set(order) - known) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def folder_argument(text):
    level, separator, folder = text.partition("=")
    if not separator or not level or not folder:
        raise argparse.ArgumentTypeError(f"expected LEVEL=FOLDER, got {text!r}")
    return level, folder


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("write", "check"):
        sub = commands.add_parser(command)
        sub.add_argument("build")
        sub.add_argument("--folder", type=folder_argument, action="append", required=True)
        sub.add_argument("--manifest", required=True)
        sub.add_argument("--work", required=True)
        sub.add_argument("--jobs", type=int, default=4)
        if command == "check":
            sub.add_argument("--levels", nargs="+", default=None)
        if command == "write":
            sub.add_argument("--commit", required=True)
            sub.add_argument("--threads", type=int, required=True)
    options = parser.parse_args()
    options.folders = dict(options.folder)

    # The work folder holds written DEFs, which must never land beside the stage databases.
    build = os.path.realpath(options.build)
    work = os.path.realpath(options.work)
    if any(os.path.commonpath([work, os.path.realpath(os.path.join(build, folder))]) ==
           os.path.realpath(os.path.join(build, folder)) for folder in options.folders.values()):
        print(f"FAIL  work folder {options.work} lies inside a stage folder of {options.build}")
        return 1
    options.work = work

    started = time.monotonic()
    try:
        status = write_command(options) if options.command == "write" else check_command(options)
    except DigestError as error:
        print(f"FAIL  {error}")
        status = 1
    print(f"stage_digests: {options.command} took {time.monotonic() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
