#!/usr/bin/env python3
"""Digests of the commands and inputs of a release's stages, and their check."""
import argparse
import hashlib
import os
import posixpath
import re
import shlex
import subprocess
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

ROOT_MARK = "$PROJECT_ROOT"
DEFAULT_TARGETS = ["signoff-1.0", "signoff-1.1"]
STAGE_ENV = ("NUM_CORES", "CORE_SIDE", "RTL_FILES")
OPERATORS = {";", "&", "&&", "||", "|", "|&", ";;", "(", ")"}
ENV_MARK = ": stage-env"
ENV_VALUES = re.compile(r": stage-env NUM_CORES=\[([^]]*)\] CORE_SIDE=\[([^]]*)\] RTL_FILES=\[([^]]*)\]")
DEFINITION = re.compile(r"(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(?:::?=|:::=|[?+!]?=)")


class Failure(Exception):
    pass


class StageArguments(argparse.ArgumentParser):
    def error(self, message):
        raise Failure(message)


# the arguments of flow/scripts/stage.py
STAGE_ARGUMENTS = StageArguments(prog="stage.py")
STAGE_ARGUMENTS.add_argument("name")
STAGE_ARGUMENTS.add_argument("--stamps", required=True)
STAGE_ARGUMENTS.add_argument("--inputs", nargs="*", default=[])
STAGE_ARGUMENTS.add_argument("--outputs", nargs="*", default=[])
STAGE_ARGUMENTS.add_argument("--log", required=True)
STAGE_ARGUMENTS.add_argument("--fail-on", nargs="*", default=[])


@dataclass
class Stage:
    name: str
    stamps: str
    command: str
    inputs: list
    environment: dict = None
    unknown: str = ""

    @property
    def key(self):
        return posixpath.join(self.stamps, self.name)


@dataclass
class Table:
    targets: list = field(default_factory=list)
    commands: dict = field(default_factory=dict)
    inputs: dict = field(default_factory=dict)


def sha256_text(text):
    return hashlib.sha256(text.encode()).hexdigest()


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def mark_roots(text, roots):
    for root in roots:
        text = re.sub(re.escape(root) + r"(?![\w.-])", lambda match: ROOT_MARK, text)
    return text


def local_path(root, path):
    if path == ROOT_MARK or path.startswith(ROOT_MARK + "/"):
        return str(root) + path[len(ROOT_MARK):]
    return path if os.path.isabs(path) else os.path.join(root, path)


def is_built(path):
    if path.startswith(ROOT_MARK + "/"):
        path = path[len(ROOT_MARK) + 1:]
    path = posixpath.normpath(path)
    return path == "build" or path.startswith("build/")


# make -n output

def logical_lines(text):
    # The shell drops a backslash-newline everywhere but inside single
    # quotes, where stage.py gets it as part of its command and hashes it.
    lines, current, quote = [], [], None
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and quote != "'" and index + 1 < len(text):
            if text[index + 1] != "\n":
                current.append(text[index:index + 2])
            index += 2
            continue
        if quote is None and char == "\n":
            lines.append("".join(current))
            current = []
        else:
            if quote is None and char in "'\"":
                quote = char
            elif char == quote:
                quote = None
            current.append(char)
        index += 1
    if current:
        lines.append("".join(current))
    return lines


def shell_words(line):
    lexer = shlex.shlex(line, posix=True, punctuation_chars=True)
    lexer.whitespace_split = True
    lexer.commenters = ""
    try:
        return list(lexer)
    except ValueError as error:
        raise Failure(f"cannot split a stage.py line ({error}): {line}")


def is_punctuation(word):
    return re.fullmatch(r"[();<>|&]+", word) is not None


def stage_calls(line):
    """Each stage.py call in a shell line: its arguments, and the simple command before it."""
    words = shell_words(line)
    calls = []
    start, previous = 0, []
    index = 0
    while index < len(words):
        word = words[index]
        if word in OPERATORS:
            previous, start = words[start:index], index + 1
        elif (posixpath.basename(word) == "stage.py" and index > start
              and re.fullmatch(r"python[0-9.]*", posixpath.basename(words[index - 1]))):
            end = index + 1
            while end < len(words) and words[end] not in OPERATORS:
                if is_punctuation(words[end]):
                    raise Failure(f"redirection in a stage.py call: {line}")
                end += 1
            calls.append((words[index + 1:end], words[start:index - 1], previous))
            index = end
            continue
        index += 1
    mentions = sum("stage.py" in word for word in words)
    if mentions != len(calls):
        raise Failure(f"a stage.py call that cannot be read: {line}")
    return calls


def read_stages(text, roots):
    stages = []
    for line in logical_lines(text):
        if "stage.py" not in line:
            continue
        calls = stage_calls(line)
        marks = ENV_VALUES.findall(line)
        for arguments, prefix, previous in calls:
            if "--" not in arguments:
                raise Failure(f"stage.py call without a command: {line}")
            split = arguments.index("--")
            try:
                options = STAGE_ARGUMENTS.parse_args([mark_roots(word, roots) for word in arguments[:split]])
            except Failure as error:
                raise Failure(f"{error} in the stage.py call: {line}")
            command = arguments[split + 1:]
            if not command:
                raise Failure(f"stage.py call without a command: {line}")
            stage = Stage(options.name, posixpath.normpath(options.stamps),
                          mark_roots(" ".join(command), roots), sorted(set(options.inputs)))
            if prefix:
                stage.unknown = f"stage.py runs under '{' '.join(prefix)}'"
            elif previous[:2] == ENV_MARK.split() and marks:
                stage.environment = dict(zip(STAGE_ENV, marks.pop(0)))
            else:
                stage.unknown = "the rule does not call stage.py through a variable of the makefiles"
            stages.append(stage)
    return stages


# make -n in a view of the project

def build_view(root, scratch):
    # Make runs a recipe line that names $(MAKE) even under -n. The synth line
    # does, so stage.py would start ORFS, and the sign-off lines would start a
    # sign-off and write its log into the build folder. Make therefore runs in
    # a tree of links to the project with a build folder of its own, holding
    # only the log folders those lines write to, and with stand-ins for
    # stage.py and signoff.
    view = scratch / "tree"
    replaced = {"build", "flow", "flow/scripts", "flow/scripts/stage.py"}
    for folder in ("", "flow", "flow/scripts"):
        (view / folder).mkdir(parents=True, exist_ok=True)
        for entry in sorted((root / folder).iterdir()):
            name = posixpath.join(folder, entry.name) if folder else entry.name
            if name not in replaced:
                (view / name).symlink_to(entry)
    (view / "flow/scripts/stage.py").write_text("")
    for flow in ("build/flow", "build/eco/flow"):
        (view / flow / "logs").mkdir(parents=True)
    tools = scratch / "bin"
    tools.mkdir()
    (tools / "signoff").write_text("#!/bin/sh\nexit 0\n")
    (tools / "signoff").chmod(0o755)
    return view, tools


def make_environment(root, tools):
    # Variables the makefiles define come from the makefiles, not from the
    # caller, who may itself be a make with its own exports.
    defined = set(STAGE_ENV)
    for makefile in [root / "Makefile", *sorted((root / "flow").glob("*.mk"))]:
        for line in makefile.read_text().splitlines():
            match = DEFINITION.match(line)
            if match:
                defined.add(match.group(1))
    environment = {name: value for name, value in os.environ.items()
                   if name not in defined and not name.startswith("MAKE") and name != "MFLAGS"}
    environment["PATH"] = f"{tools}{os.pathsep}{environment.get('PATH', '')}"
    return environment


def env_overrides(root):
    # make -n shows no environment, so each variable that calls stage.py gets
    # a leading no-op whose words show what stage.py would hash
    overrides = []
    for makefile in [root / "Makefile", *sorted((root / "flow").glob("*.mk"))]:
        for line in makefile.read_text().splitlines():
            match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\s*=\s*(python3 flow/scripts/stage\.py .*)", line.strip())
            if match:
                mark = f"{ENV_MARK} " + " ".join(f"{name}=[$({name})]" for name in STAGE_ENV)
                overrides.append(f"{match.group(1)}={mark}; {match.group(2)}")
    if not overrides:
        raise Failure("no makefile variable calls flow/scripts/stage.py")
    return overrides


def run_make(view, target, environment, overrides):
    command = ["make", "-n", "--no-print-directory", target, *overrides]
    try:
        result = subprocess.run(command, cwd=view, env=environment, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise Failure(f"make -n {target} took over 10 minutes")
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        raise Failure(f"make -n {target} failed (exit {result.returncode}):\n{tail}")
    return result.stdout


def collect(root, targets, probe=False):
    """Stages of each make target, by key; targets pair a make target with its recorded name."""
    stages = {}
    with tempfile.TemporaryDirectory(prefix="stage-digests-") as scratch:
        view, tools = build_view(root, Path(scratch))
        environment = make_environment(root, tools)
        overrides = env_overrides(root) if probe else []
        roots = [os.path.realpath(view), str(view), str(root)]
        for make_target, name in targets:
            found = read_stages(run_make(view, make_target, environment, overrides), roots)
            if not found:
                raise Failure(f"make -n {make_target} shows no stage.py call")
            for stage in found:
                known = stages.setdefault(stage.key, stage)
                if (known.command, known.inputs) != (stage.command, stage.inputs):
                    raise Failure(f"{stage.key} is run with two different commands or input lists")
                if known.unknown:
                    continue
                if stage.unknown:
                    known.environment, known.unknown = None, stage.unknown
                elif known.environment != stage.environment:
                    known.environment, known.unknown = None, "reached with two different environments"
    return stages


def parse_targets(words):
    targets = []
    for word in words:
        make_target, _, name = word.partition("=")
        targets.append((make_target, name or make_target))
    return targets


# tables

def current_table(root, targets):
    stages = collect(root, targets)
    table = Table([name for _, name in targets])
    missing = []
    for key, stage in stages.items():
        if re.search(r"\s", key) or any(re.search(r"\s", path) for path in stage.inputs):
            raise Failure(f"{key}: a stamp or input path with white space")
        table.commands[key] = sha256_text(stage.command)
        table.inputs[key] = {}
        for path in stage.inputs:
            if is_built(path):
                table.inputs[key][path] = "built"
            elif os.path.isfile(local_path(root, path)):
                table.inputs[key][path] = sha256_file(local_path(root, path))
            else:
                missing.append(f"{key}: input {path} is missing")
    if missing:
        raise Failure("\n".join(missing))
    return table


def table_text(table, header):
    rows = []
    for key in sorted(table.commands):
        rows.append(f"{key} command {table.commands[key]}")
        rows.extend(f"{key} input {path} {digest}" for path, digest in sorted(table.inputs[key].items()))
    return f"# {header}\ntargets {' '.join(table.targets)}\n" + "\n".join(rows) + "\n"


def read_table(path):
    table = Table()
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "targets":
            table.targets = words[1:]
        elif len(words) == 3 and words[1] == "command":
            table.commands[words[0]] = words[2]
            table.inputs.setdefault(words[0], {})
        elif len(words) == 4 and words[1] == "input":
            table.inputs.setdefault(words[0], {})[words[2]] = words[3]
        else:
            raise Failure(f"{path}:{number}: unreadable line: {line}")
    headless = sorted(set(table.inputs) - set(table.commands))
    if headless:
        raise Failure(f"{path}: inputs without a command line for {', '.join(headless)}")
    if not table.targets or not table.commands:
        raise Failure(f"{path}: no targets or no stages")
    return table


def differences(recorded, current):
    found = []
    if recorded.targets != current.targets:
        found.append(f"targets changed: {' '.join(recorded.targets)} -> {' '.join(current.targets)}")
    for key in sorted(set(recorded.commands) | set(current.commands)):
        if key not in current.commands:
            found.append(f"stage removed: {key}")
            continue
        if key not in recorded.commands:
            found.append(f"stage added: {key}")
            continue
        if recorded.commands[key] != current.commands[key]:
            found.append(f"command changed: {key}")
        old, new = recorded.inputs[key], current.inputs[key]
        for path in sorted(set(old) | set(new)):
            if path not in new:
                found.append(f"input removed: {key} {path}")
            elif path not in old:
                found.append(f"input added: {key} {path}")
            elif old[path] != new[path]:
                found.append(f"content changed: {key} {path} ({old[path][:12]} -> {new[path][:12]})")
    return found


def check(recorded, current):
    found = differences(recorded, current)
    for line in found:
        print(line)
    if found:
        print(f"{len(found)} difference{'s' if len(found) > 1 else ''} from the recorded stages")
        return 1
    inputs = sum(len(paths) for paths in current.inputs.values())
    print(f"{len(current.commands)} stages, {inputs} inputs unchanged")
    return 0


def commit_of(root):
    result = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


# stamps of a run

def stage_digest(root, stage):
    root = str(root)
    digest = hashlib.sha256()
    digest.update(stage.command.replace(ROOT_MARK, root).encode())
    for path in stage.inputs:
        digest.update(path.replace(ROOT_MARK, root).encode())
        with open(local_path(root, path), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    for name in STAGE_ENV:
        digest.update(f"{name}={stage.environment[name]}".encode())
    return digest.hexdigest()


def compare_stamps(root, targets):
    stages = collect(root, targets)
    probed = collect(root, targets, probe=True)
    if set(stages) != set(probed):
        raise Failure("the probe with the stage environment shows other stages than make -n")
    matched, mismatched, skipped = 0, 0, 0
    for key in sorted(stages):
        stage = probed[key]
        stamp = Path(local_path(root, stage.stamps)) / f"{stage.name}.sha256"
        absent = [path for path in stage.inputs if not os.path.isfile(local_path(root, path))]
        if not stamp.is_file():
            reason = "no stamp file"
        elif absent:
            reason = f"input {absent[0]} missing"
        elif stage.environment is None:
            reason = f"RTL_FILES not known: {stage.unknown}"
        else:
            reason = ""
        if reason:
            print(f"not compared  {key}: {reason}")
            skipped += 1
            continue
        rtl = stage.environment["RTL_FILES"].split()
        environment = (f"NUM_CORES={stage.environment['NUM_CORES']} CORE_SIDE={stage.environment['CORE_SIDE']} "
                       f"RTL_FILES={rtl[0] if rtl else ''} ... ({len(rtl)} files)")
        if stage_digest(root, stage) == stamp.read_text().strip():
            print(f"match         {key}  {environment}")
            matched += 1
        else:
            print(f"MISMATCH      {key}  {environment}")
            mismatched += 1
    print(f"{matched} of {len(stages)} stages match their stamps, {mismatched} do not, {skipped} not compared")
    return 1 if mismatched or not matched else 0


# self-test

def self_test(root):
    status = 0
    for line in ["python3 flow/scripts/stage.py place --stamps build/flow/stamps --inputs a.tcl",
                 "bash -c 'python3 flow/scripts/stage.py place --stamps s --log l -- true'",
                 "python3 flow/scripts/stage.py place --stamps s --log l -- true > out.log"]:
        try:
            read_stages(line + "\n", [])
            print(f"self-test: FAILED, a bad stage.py line was read: {line}")
            status = 1
        except Failure:
            pass

    current = current_table(root, parse_targets(DEFAULT_TARGETS))
    keys = sorted(current.commands)
    if len(keys) < 3:
        print("self-test: FAILED, fewer than three stages to doctor")
        return 1
    with tempfile.TemporaryDirectory(prefix="stage-digests-test-") as scratch:
        clean = Path(scratch) / "clean.txt"
        clean.write_text(table_text(current, "self-test copy"))
        if differences(read_table(clean), current):
            print("self-test: FAILED, the undoctored table differs")
            status = 1

        doctored = read_table(clean)
        changed_key = next(key for key in keys if any(value != "built" for value in doctored.inputs[key].values()))
        changed_path = next(path for path, value in sorted(doctored.inputs[changed_key].items()) if value != "built")
        doctored.inputs[changed_key][changed_path] = sha256_text("doctored")
        removed_key = next(key for key in reversed(keys) if key != changed_key)
        del doctored.commands[removed_key], doctored.inputs[removed_key]
        added_key = next(key for key in keys if key not in (changed_key, removed_key))
        added_path = "flow/scripts/no_such_input.tcl"
        doctored.inputs[added_key][added_path] = sha256_text("added")
        copy = Path(scratch) / "doctored.txt"
        copy.write_text(table_text(doctored, "self-test doctored copy"))
        found = differences(read_table(copy), current)
        result = check(read_table(copy), current)

    expected = [f"content changed: {changed_key} {changed_path} (",
                f"stage added: {removed_key}",
                f"input removed: {added_key} {added_path}"]
    for line in expected:
        if not any(difference.startswith(line) for difference in found):
            print(f"self-test: FAILED, not reported: {line}")
            status = 1
    if len(found) != len(expected) or result == 0:
        print(f"self-test: FAILED, {len(found)} differences and exit {result}, expected 3 and non-zero")
        status = 1
    if status == 0:
        print("self-test: bad stage.py lines rejected, and the three doctored differences reported")
    return status


def main():
    parser = argparse.ArgumentParser()
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE")
    action.add_argument("--check", metavar="FILE")
    action.add_argument("--stamps-compare", action="store_true")
    action.add_argument("--self-test", action="store_true")
    parser.add_argument("targets", nargs="*", help="make targets, each as TARGET or TARGET=RECORDED_NAME")
    args = parser.parse_args()

    root = Path(os.getcwd())
    if not (root / "Makefile").is_file() or not (root / "flow/scripts/stage.py").is_file():
        raise Failure(f"{root} is not the project root")

    if args.self_test:
        return self_test(root)
    if args.check:
        recorded = read_table(args.check)
        targets = parse_targets(args.targets or recorded.targets)
        return check(recorded, current_table(root, targets))
    targets = parse_targets(args.targets or DEFAULT_TARGETS)
    if args.stamps_compare:
        return compare_stamps(root, targets)

    words = args.targets or DEFAULT_TARGETS
    header = (f"Generated by flow/scripts/stage_digests.py --write {Path(args.write).name} {' '.join(words)}"
              f" at commit {commit_of(root)}; do not edit")
    table = current_table(root, targets)
    Path(args.write).write_text(table_text(table, header))
    inputs = sum(len(paths) for paths in table.inputs.values())
    print(f"{args.write}: {len(table.commands)} stages, {inputs} inputs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        sys.exit(f"stage_digests: {error}")
