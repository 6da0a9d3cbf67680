#!/usr/bin/env python3
# Planted faults
import argparse
import fnmatch
import json
import os
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = "tests/cases/planted_faults.tsv"
TITLE = "# Planted faults, drawn by scripts/plant_faults.py draw; rows are appended, never rewritten"
COLUMNS = ["id", "kind", "file", "occurrence", "operator", "checks", "state", "seed", "anchor", "mutated"]
KINDS = ("rtl", "constraints", "flow")
PACKAGE = "CABGA554"

# Files of each kind
SOURCES = {
    "rtl": ["rtl/**/*.sv"],
    "constraints": ["constraints/shun.lpf"],
    "flow": ["flow/*.ys", "flow/*.tcl", "mk/flow.mk"],
}
EXCLUDED = ["rtl/generated/*"]

# Checks that may catch a fault of each kind; a file is paired with those that read it
CATCHING = {
    "rtl": re.compile(r"(-smoke|-tb)$|^unit-"),
    "constraints": re.compile(r"^pins$"),
    "flow": re.compile(r"^(synth|pack)$"),
}

OPERATORS = {
    "rtl": ["negate-condition", "eq-ne", "and-or", "relational", "constant-plus", "constant-minus",
            "swap-ternary", "flip-bit", "delete-line"],
    "constraints": ["change-frequency", "move-locate", "change-io-type"],
    "flow": ["drop-option", "delete-line"],
}
IO_TYPES = ["LVCMOS12", "LVCMOS15", "LVCMOS18", "LVCMOS25", "LVCMOS33"]

DECLARATION_WORDS = {
    "logic", "wire", "reg", "bit", "byte", "int", "integer", "shortint", "longint", "input", "output", "inout",
    "parameter", "localparam", "typedef", "import", "export", "genvar", "module", "endmodule", "package",
    "endpackage", "function", "endfunction", "task", "endtask", "struct", "enum", "union", "const", "var",
    "automatic", "static", "default", "case", "casez", "unique", "priority", "begin", "end", "endcase",
    "fork", "join", "generate", "endgenerate", "initial", "final",
}

STATE_RE = re.compile(r"^(live|equivalent: .+|removed: .+)$")


# Table reading and writing

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    out = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            following = text[index + 1]
            out.append({"\\": "\\", "t": "\t"}.get(following, "\\" + following))
            index += 2
        else:
            out.append(char)
            index += 1
    return "".join(out)


def read_table(path, errors):
    rows = []
    if not os.path.isfile(path):
        errors.append("cannot read %s" % path)
        return rows
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    seen = set()
    header_seen = False
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if not header_seen:
            header_seen = True
            if fields != COLUMNS:
                errors.append("%s:%d: header must be %s" % (path, number, " ".join(COLUMNS)))
            continue
        if len(fields) != len(COLUMNS):
            errors.append("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(COLUMNS)))
            continue
        row = dict(zip(COLUMNS, fields))
        row["anchor"] = unescape(row["anchor"])
        row["mutated"] = unescape(row["mutated"])
        row["checks"] = row["checks"].split()
        row["line"] = number
        problem = None
        if row["id"] in seen:
            problem = "id %s used twice" % row["id"]
        elif row["kind"] not in KINDS:
            problem = "unknown kind %s" % row["kind"]
        elif row["operator"] not in OPERATORS[row["kind"]]:
            problem = "operator %s is not in the %s list" % (row["operator"], row["kind"])
        elif not row["occurrence"].isdigit() or int(row["occurrence"]) < 1:
            problem = "occurrence must be a whole number from 1"
        elif not STATE_RE.match(row["state"]):
            problem = "state must be live, 'equivalent: reason' or 'removed: reason'"
        elif not row["checks"]:
            problem = "no checks named"
        if problem:
            errors.append("%s:%d: %s" % (path, number, problem))
            continue
        seen.add(row["id"])
        row["occurrence"] = int(row["occurrence"])
        rows.append(row)
    if not header_seen:
        errors.append("%s: no header line" % path)
    return rows


def append_rows(path, rows):
    fresh = not os.path.isfile(path)
    with open(path, "a") as handle:
        if fresh:
            handle.write(TITLE + "\n")
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            fields = dict(row)
            fields["anchor"] = escape(row["anchor"])
            fields["mutated"] = escape(row["mutated"])
            fields["checks"] = " ".join(row["checks"])
            fields["occurrence"] = str(row["occurrence"])
            handle.write("\t".join(fields[column] for column in COLUMNS) + "\n")


def find_anchor(root, row):
    """Return the file's lines and the index of the anchor, or None if it is not there."""
    path = os.path.join(root, row["file"])
    if not os.path.isfile(path):
        return None, None
    with open(path, newline="") as handle:
        lines = handle.read().split("\n")
    count = 0
    for index, line in enumerate(lines):
        if line.rstrip("\r") == row["anchor"]:
            count += 1
            if count == row["occurrence"]:
                return lines, index
    return lines, None


def occurrence_of(lines, index):
    return sum(1 for line in lines[:index + 1] if line == lines[index])


# Repository queries

def git_files(root):
    result = subprocess.run(["git", "ls-files", "-co", "--exclude-standard", "-z"], cwd=root,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("git ls-files failed: " + result.stderr.strip())
    return sorted(path for path in result.stdout.split("\0") if path)


def uncommitted(root):
    result = subprocess.run(["git", "status", "--porcelain", "-z", "--untracked-files=all"], cwd=root,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("git status failed: " + result.stderr.strip())
    return {entry[3:] for entry in result.stdout.split("\0") if len(entry) > 3}


def make_env():
    env = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        env.pop(name, None)
    return env


def list_checks(root):
    result = subprocess.run(["make", "--no-print-directory", "-s", "--eval", "print-checks: ; @echo $(CHECKS)",
                             "print-checks"], cwd=root, capture_output=True, text=True, env=make_env())
    if result.returncode != 0:
        raise RuntimeError("cannot list CHECKS: " + (result.stderr.strip() or result.stdout.strip()))
    return result.stdout.split()


def committed_checks(root):
    """Names added to CHECKS by tracked make files."""
    result = subprocess.run(["git", "grep", "-h", "-E", r"^CHECKS \+= ", "--", "Makefile", "mk"], cwd=root,
                            capture_output=True, text=True)
    names = set()
    for line in result.stdout.splitlines():
        names.update(line.split("+=", 1)[1].split())
    return names


def files_read_by(root, check):
    result = subprocess.run(["make", "--no-print-directory", "-n", "check-" + check], cwd=root,
                            capture_output=True, text=True, env=make_env())
    if result.returncode != 0:
        raise RuntimeError("make -n check-%s failed: %s" % (check, result.stderr.strip()))
    found = set()
    for token in re.split(r"[\s;\"'|&(){}]+", result.stdout):
        token = token.rstrip(",")
        if token and os.path.isfile(os.path.join(root, token)):
            found.add(os.path.normpath(token))
    return found


# Mutation operators on one line

def code_part(kind, line):
    """Return the length of the line before its comment."""
    marks = ["//"] if kind == "rtl" else ["#", "//"] if kind == "constraints" else ["#"]
    end = len(line)
    in_string = False
    for index, char in enumerate(line):
        if char == '"':
            in_string = not in_string
        if in_string:
            continue
        if any(line.startswith(mark, index) for mark in marks):
            end = index
            break
    return end


def depth_map(code):
    """Paren and bracket depth before each character."""
    paren = []
    bracket = []
    depth_paren = depth_bracket = 0
    for char in code:
        if char in ")":
            depth_paren -= 1
        if char in "]":
            depth_bracket -= 1
        paren.append(depth_paren)
        bracket.append(depth_bracket)
        if char in "(":
            depth_paren += 1
        if char in "[":
            depth_bracket += 1
    return paren, bracket


def replace(line, start, end, text):
    return line[:start] + text + line[end:]


def sites_negate_condition(line, code):
    sites = []
    for match in re.finditer(r"\bif\s*\(", code):
        open_index = match.end() - 1
        depth = 0
        for index in range(open_index, len(code)):
            if code[index] == "(":
                depth += 1
            elif code[index] == ")":
                depth -= 1
                if depth == 0:
                    condition = code[open_index + 1:index]
                    sites.append(replace(line, open_index + 1, index, "!(" + condition + ")"))
                    break
    return sites


def sites_pattern(line, code, pattern, swap):
    return [replace(line, m.start(), m.end(), swap[m.group(0)]) for m in re.finditer(pattern, code)]


def sites_relational(line, code):
    paren, _ = depth_map(code)
    sites = []
    for match in re.finditer(r"(?<![<>=!-])(<=|>=|<|>)(?![<>=])", code):
        operator = match.group(0)
        if operator == "<=" and paren[match.start()] == 0:
            continue
        new = {"<": "<=", ">": ">=", "<=": "<", ">=": ">"}[operator]
        sites.append(replace(line, match.start(), match.end(), new))
    return sites


def format_sized(width, signed, base, value, digits, upper):
    if base in "dD":
        text = str(value)
    elif base in "hH":
        text = "%0*x" % (digits, value)
    elif base in "oO":
        text = "%0*o" % (digits, value)
    else:
        text = format(value, "0%db" % digits)
    if upper:
        text = text.upper()
    return "%d'%s%s%s" % (width, signed, base, text)


def sites_constant(line, code, step):
    _, bracket = depth_map(code)
    sites = []
    sized = r"(\d+)'([sS]?)([dDhHbBoO])([0-9a-fA-F_xXzZ?]+)"
    taken = []
    for match in re.finditer(sized, code):
        taken.append((match.start(), match.end()))
        width = int(match.group(1))
        digits_text = match.group(4).replace("_", "")
        if width < 2 or re.search(r"[xXzZ?]", digits_text) or bracket[match.start()] > 0:
            continue
        base = match.group(3)
        radix = {"d": 10, "h": 16, "o": 8, "b": 2}[base.lower()]
        try:
            value = int(digits_text, radix)
        except ValueError:
            continue
        new_value = value + step
        if new_value < 0 or new_value >= 1 << width:
            continue
        upper = any(c.isupper() for c in digits_text if c.isalpha())
        new = format_sized(width, match.group(2), base, new_value, len(digits_text), upper)
        sites.append(replace(line, match.start(), match.end(), new))
    for match in re.finditer(r"(?<![\w'$.`])\d+(?![\w'.])", code):
        if any(start <= match.start() < end for start, end in taken) or bracket[match.start()] > 0:
            continue
        value = int(match.group(0))
        if value + step < 0:
            continue
        sites.append(replace(line, match.start(), match.end(), str(value + step)))
    return sites


def sites_ternary(line, code):
    if code.count("?") != 1 or "'?" in code:
        return []
    question = code.index("?")
    paren, bracket = depth_map(code)
    level = (paren[question], bracket[question])
    colon = None
    for index in range(question + 1, len(code)):
        if code[index] == ":" and (paren[index], bracket[index]) == level:
            colon = index
            break
    if colon is None:
        return []
    end = len(code)
    braces = 0
    for index in range(colon + 1, len(code)):
        char = code[index]
        braces += (char == "{") - (char == "}")
        if paren[index] < level[0] or bracket[index] < level[1] or braces < 0:
            end = index
            break
        if char in ";," and (paren[index], bracket[index]) == level and braces == 0:
            end = index
            break
    first = code[question + 1:colon]
    second = code[colon + 1:end]
    if not first.strip() or not second.strip():
        return []

    def spaces(text):
        return text[:len(text) - len(text.lstrip())], text[len(text.rstrip()):]

    first_lead, first_trail = spaces(first)
    second_lead, second_trail = spaces(second)
    new = first_lead + second.strip() + first_trail + ":" + second_lead + first.strip() + second_trail
    return [replace(line, question + 1, end, new)]


def sites_flip_bit(line, code):
    return sites_pattern(line, code, r"(?<![\w'])1'b[01](?![01_])", {"1'b0": "1'b1", "1'b1": "1'b0"})


def previous_code_line(lines, index, kind):
    for earlier in range(index - 1, -1, -1):
        text = lines[earlier][:code_part(kind, lines[earlier])].strip()
        if text:
            return text
    return ""


def next_code_line(lines, index, kind):
    for later in range(index + 1, len(lines)):
        text = lines[later][:code_part(kind, lines[later])].strip()
        if text:
            return text
    return ""


def deletable_rtl(lines, index, code):
    text = code.strip()
    if not text.endswith(";") or text.startswith(("$", "`")):
        return False
    if text.count("(") != text.count(")") or text.count("{") != text.count("}"):
        return False
    words = re.findall(r"[A-Za-z_][\w$]*", text)
    if not words or words[0] in DECLARATION_WORDS:
        return False
    # A type name followed by a name declares a variable or an instance
    if re.match(r"^[A-Za-z_][\w]*(::[A-Za-z_]\w*)?\s*(#\s*\(|(\[[^\]]*\]\s*)*[A-Za-z_])", text) \
            and not re.match(r"^(assign|always\w*|if|else|for|return|disable|force|release)\b", text):
        return False
    before = previous_code_line(lines, index, "rtl")
    if not (before.endswith(";") or before.endswith("begin") or re.search(r"\bbegin\s*:\s*\w+$", before)
            or re.search(r"\bend(case)?$", before)):
        return False
    if text.startswith("if") and next_code_line(lines, index, "rtl").startswith("else"):
        return False
    return True


def rtl_sites(lines, index):
    line = lines[index]
    code = line[:code_part("rtl", line)]
    if not code.strip():
        return {}
    sites = {
        "negate-condition": sites_negate_condition(line, code),
        "eq-ne": sites_pattern(line, code, r"(?<![=!<>])==(?!=)|!=(?!=)", {"==": "!=", "!=": "=="}),
        "and-or": sites_pattern(line, code, r"&&|\|\|", {"&&": "||", "||": "&&"}),
        "relational": sites_relational(line, code),
        "constant-plus": sites_constant(line, code, 1),
        "constant-minus": sites_constant(line, code, -1),
        "swap-ternary": sites_ternary(line, code),
        "flip-bit": sites_flip_bit(line, code),
        "delete-line": [""] if deletable_rtl(lines, index, code) else [],
    }
    return {name: found for name, found in sites.items() if found}


def constraint_sites(lines, index, balls):
    line = lines[index]
    code = line[:code_part("constraints", line)]
    if not code.strip():
        return {}
    sites = {}
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([0-9.]+)", code)
    if match:
        value = float(match.group(2))
        choices = []
        for factor in (0.8, 1.2):
            changed = value * factor
            text = ("%d" % round(changed)) if abs(changed - round(changed)) < 1e-9 else ("%g" % changed)
            choices.append(replace(line, match.start(2), match.end(2), text))
        sites["change-frequency"] = choices
    match = re.search(r"(LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\")([^\"]+)\"", code)
    if match and balls:
        sites["move-locate"] = [replace(line, match.start(2), match.end(2), ball)
                                for ball in balls if ball != match.group(2)]
    match = re.search(r"IO_TYPE=(\w+)", code)
    if match:
        sites["change-io-type"] = [replace(line, match.start(1), match.end(1), io_type)
                                   for io_type in IO_TYPES if io_type != match.group(1)]
    return sites


def flow_sites(lines, index):
    line = lines[index]
    code = line[:code_part("flow", line)]
    if not code.strip():
        return {}
    sites = {}
    options = []
    for match in re.finditer(r"(?<=\s)(--?[A-Za-z][\w-]*)(?=(\s+-|\s*$|\s*;|\s*\\$))", code):
        options.append(replace(line, match.start() - 1, match.end(), ""))
    if options:
        sites["drop-option"] = options
    text = code.strip()
    if not text.endswith("\\") and not lines[index - 1 if index else 0].rstrip().endswith("\\") \
            and not re.match(r"^[\w.$() ]+\s*[:?+]?=", text) and not text.endswith(":") \
            and not text.startswith(("read", "hierarchy", ".PHONY", "include", "ifeq", "endif", "else")):
        sites["delete-line"] = [""]
    return sites


# Drawing

def package_balls():
    tool = shutil.which("ecppack")
    if not tool:
        raise RuntimeError("ecppack is not installed, so the Trellis I/O database cannot be found")
    database = os.environ.get("TRELLIS_DB") or os.path.join(os.path.dirname(os.path.dirname(
        os.path.realpath(tool))), "share", "trellis", "database")
    path = os.path.join(database, "ECP5", "LFE5U-85F", "iodb.json")
    with open(path) as handle:
        iodb = json.load(handle)
    return sorted(iodb["packages"][PACKAGE])


def source_files(root, kind, only):
    found = []
    for path in git_files(root):
        if not any(fnmatch.fnmatch(path, pattern) or pattern.endswith("/**/*.sv") and path.startswith(
                pattern.split("**")[0]) and path.endswith(".sv") for pattern in SOURCES[kind]):
            continue
        if any(fnmatch.fnmatch(path, pattern) for pattern in EXCLUDED):
            continue
        if only and not any(fnmatch.fnmatch(path, pattern) for pattern in only):
            continue
        found.append(path)
    return found


def in_conditional(lines):
    """Mark the lines inside a preprocessor conditional or a block comment."""
    marked = []
    depth = 0
    comment = False
    for line in lines:
        text = line.strip()
        skip = depth > 0 or comment or text.startswith("`")
        if re.match(r"`(ifdef|ifndef)\b", text):
            depth += 1
        elif re.match(r"`endif\b", text):
            depth -= 1
        if "/*" in text and "*/" not in text.split("/*", 1)[1]:
            comment = True
            skip = True
        elif comment and "*/" in text:
            comment = False
        marked.append(skip)
    return marked


def command_draw(args):
    root = ROOT
    table = os.path.join(root, args.table)
    errors = []
    existing = read_table(table, errors) if os.path.isfile(table) else []
    if errors:
        for error in errors:
            print("plant_faults: error: " + error)
        return 1
    taken = {(row["file"], row["anchor"], row["occurrence"]) for row in existing}

    # Pair every file with the committed checks that read it
    checks = [name for name in list_checks(root) if CATCHING[args.kind].search(name)]
    committed = committed_checks(root)
    readers = {}
    for check in checks:
        if check not in committed:
            print("plant_faults: skip check %s, it is not in a committed make file" % check)
            continue
        for path in files_read_by(root, check):
            readers.setdefault(path, []).append(check)

    changed = uncommitted(root)
    balls = package_balls() if args.kind == "constraints" else []
    candidates = []
    for path in source_files(root, args.kind, args.only):
        if path in changed:
            print("plant_faults: skip %s, it has uncommitted changes" % path)
            continue
        if path not in readers:
            print("plant_faults: skip %s, no check reads it" % path)
            continue
        with open(os.path.join(root, path)) as handle:
            lines = handle.read().split("\n")
        skipped = in_conditional(lines) if args.kind == "rtl" else [False] * len(lines)
        for index, line in enumerate(lines):
            if skipped[index]:
                continue
            if args.kind == "rtl":
                sites = rtl_sites(lines, index)
            elif args.kind == "constraints":
                sites = constraint_sites(lines, index, balls)
            else:
                sites = flow_sites(lines, index)
            occurrence = occurrence_of(lines, index)
            if sites and (path, line, occurrence) not in taken:
                candidates.append((path, index, occurrence, sites))
    print("plant_faults: %d candidate %s lines" % (len(candidates), args.kind))
    if len(candidates) < args.count:
        print("plant_faults: error: only %d candidate lines for %d faults" % (len(candidates), args.count))
        return 1

    # Pick the lines, then an operator and a site for each
    generator = random.Random("%s:%s" % (args.seed, args.kind))
    picked = sorted(generator.sample(range(len(candidates)), args.count))
    number = max([int(row["id"][1:]) for row in existing if row["id"][1:].isdigit()] + [0])
    rows = []
    for pick in picked:
        path, index, occurrence, sites = candidates[pick]
        operator = generator.choice(sorted(sites))
        mutated = generator.choice(sites[operator])
        with open(os.path.join(root, path)) as handle:
            anchor = handle.read().split("\n")[index]
        number += 1
        row = {"id": "F%03d" % number, "kind": args.kind, "file": path, "occurrence": occurrence,
               "operator": operator, "checks": readers[path], "state": "live", "seed": str(args.seed),
               "anchor": anchor, "mutated": mutated}
        rows.append(row)
        print("plant_faults: %s %s:%d %s" % (row["id"], path, index + 1, operator))
        print("    - %s" % anchor.strip())
        print("    + %s" % mutated.strip())
    append_rows(table, rows)
    print("plant_faults: appended %d rows to %s" % (len(rows), args.table))
    return 0


# Marking a row

def command_mark(args):
    """Set the state of one row; nothing else in the table changes."""
    if not STATE_RE.match(args.state):
        print("plant_faults: error: state must be live, 'equivalent: reason' or 'removed: reason'")
        return 1
    path = os.path.join(ROOT, args.table)
    errors = []
    rows = read_table(path, errors)
    if errors:
        for error in errors:
            print("plant_faults: error: " + error)
        return 1
    target = [row for row in rows if row["id"] == args.id]
    if not target:
        print("plant_faults: error: no row %s" % args.id)
        return 1
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = target[0]["line"] - 1
    fields = lines[number].split("\t")
    fields[COLUMNS.index("state")] = args.state.replace("\t", " ")
    lines[number] = "\t".join(fields)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("plant_faults: %s is now %s" % (args.id, args.state))
    return 0


# Checking the table

def command_check_table(args):
    errors = []
    rows = read_table(os.path.join(ROOT, args.table), errors)
    live = [row for row in rows if row["state"] == "live"]
    for row in live:
        lines, index = find_anchor(ROOT, row)
        if lines is None:
            errors.append("%s: %s does not exist" % (row["id"], row["file"]))
        elif index is None:
            errors.append("%s: anchor not found in %s (occurrence %d): %s; follow the row to the line's "
                          "new text" % (row["id"], row["file"], row["occurrence"], row["anchor"].strip()))
        if row["mutated"] == row["anchor"]:
            errors.append("%s: the mutated line equals the anchor" % row["id"])
    for error in errors:
        print("check-table: error: " + error)
    print("check-table: %d rows, %d live, %d equivalent, %d removed"
          % (len(rows), len(live), sum(1 for r in rows if r["state"].startswith("equivalent")),
             sum(1 for r in rows if r["state"].startswith("removed"))))
    if errors:
        print("check-table: FAIL, %d errors" % len(errors))
        return 1
    print("check-table: pass")
    return 0


# Running the faults

def copy_tree(root, files, destination):
    if os.path.lexists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    for path in files:
        source = os.path.join(root, path)
        if not os.path.lexists(source):
            continue
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target, follow_symlinks=False)


RUNNING = []


def stop(signum, frame):
    """Take the running check down with this script, since it runs in its own process group."""
    for process in RUNNING:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except OSError:
            pass
    print("planted-faults: FAIL, stopped by signal %d" % signum)
    sys.exit(1)


def run_make(copy, check, log_path, limit):
    """Run one check in a copy; return its exit code, or None on a time-out."""
    command = ["make", "--no-print-directory", "check-" + check, "BUILD=" + os.path.join(copy, "build")]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=copy, stdout=log, stderr=subprocess.STDOUT, env=make_env(),
                                   start_new_session=True)
        RUNNING.append(process)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
        finally:
            RUNNING.remove(process)


def check_exists(copy, check):
    result = subprocess.run(["make", "--no-print-directory", "-n", "check-" + check,
                             "BUILD=" + os.path.join(copy, "build")],
                            cwd=copy, capture_output=True, text=True, env=make_env())
    return result.returncode == 0


def compile_commands(copy, check):
    """The Icarus compile commands of a simulation check, cut before any pipe."""
    result = subprocess.run(["make", "--no-print-directory", "-n", "check-" + check,
                             "BUILD=" + os.path.join(copy, "build")],
                            cwd=copy, capture_output=True, text=True, env=make_env())
    commands = []
    for line in result.stdout.splitlines():
        try:
            tokens = shlex.split(line)
        except ValueError:
            continue
        while tokens and tokens[0] == "timeout":
            tokens = tokens[2:]
        if not tokens or tokens[0] != "iverilog":
            continue
        cut = [i for i, token in enumerate(tokens) if token in ("|", "||", "&&", ";", "2>&1")]
        commands.append(tokens[:cut[0]] if cut else tokens)
    return commands


def builds(copy, check, log_path):
    """Compile the mutated copy as the simulation check would; False if Icarus rejects it."""
    commands = compile_commands(copy, check)
    if not commands:
        return True
    with open(log_path, "w") as log:
        for command in commands:
            for i, token in enumerate(command):
                if token == "-o" and i + 1 < len(command):
                    os.makedirs(os.path.join(copy, os.path.dirname(command[i + 1]) or "."), exist_ok=True)
            result = subprocess.run(command, cwd=copy, stdout=log, stderr=subprocess.STDOUT, env=make_env())
            if result.returncode != 0:
                return False
    return True


def command_run(args):
    root = ROOT
    errors = []
    rows = read_table(os.path.join(root, args.table), errors)
    for error in errors:
        print("planted-faults: error: " + error)
    failed = len(errors)
    passed = 0

    # Require three live rows, one of them outside the RTL
    live = [row for row in rows if row["state"] == "live"]
    if len(live) < 3:
        print("planted-faults: FAIL, the table has %d live rows and needs at least 3" % len(live))
        failed += 1
    if not any(row["kind"] in ("constraints", "flow") for row in live):
        print("planted-faults: FAIL, no live row of kind constraints or flow")
        failed += 1

    for row in rows:
        if row["state"] != "live":
            print("planted-faults: %s %s, not run" % (row["id"], row["state"]))
    selected = [row for row in live if not args.ids or row["id"] in args.ids]
    unknown = set(args.ids) - {row["id"] for row in rows}
    for name in sorted(unknown):
        print("planted-faults: FAIL, no row %s" % name)
        failed += 1
    for name in sorted(set(args.ids) - unknown - {row["id"] for row in live}):
        print("planted-faults: FAIL, row %s is not live" % name)
        failed += 1

    begun = time.time()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    try:
        files = git_files(root)
    except RuntimeError as error:
        print("planted-faults: FAIL, " + str(error))
        print("%d passed, %d failed" % (passed, failed + len(selected)))
        return 1

    # Run every check once on an unchanged copy, so that a check that fails anyway never counts as a catch
    baseline = os.path.join(build, "baseline")
    needed = []
    for row in selected:
        needed += [check for check in row["checks"] if check not in needed]
    good = set()
    if needed:
        print("planted-faults: copying %d files to %s" % (len(files), baseline))
        copy_tree(root, files, baseline)
    for check in needed:
        start = time.time()
        if not check_exists(baseline, check):
            print("planted-faults: baseline %s does not exist" % check)
            continue
        code = run_make(baseline, check, os.path.join(baseline, check + ".log"), args.limit)
        result = "pass" if code == 0 else "time-out" if code is None else "FAIL (exit %d)" % code
        print("planted-faults: baseline %-20s %s (%.0f s)" % (check, result, time.time() - start))
        if code == 0:
            good.add(check)

    for row in selected:
        start = time.time()
        label = "%s %s %s" % (row["id"], row["file"], row["operator"])
        if start - begun > args.budget:
            print("planted-faults: %s FAIL, not run because the %d s budget is spent" % (label, args.budget))
            failed += 1
            continue
        copy = os.path.join(build, row["id"])
        copy_tree(root, files, copy)
        lines, index = find_anchor(copy, row)
        if index is None:
            print("planted-faults: %s FAIL, anchor not found (occurrence %d of: %s); the row must be followed "
                  "to the line's new text" % (label, row["occurrence"], row["anchor"].strip()))
            failed += 1
            continue
        missing = [check for check in row["checks"] if check not in good]
        if missing:
            print("planted-faults: %s FAIL, %s cannot run or fails without the fault"
                  % (label, ", ".join(missing)))
            failed += 1
            continue

        # Plant the fault
        ending = "\r" if lines[index].endswith("\r") else ""
        lines[index] = row["mutated"] + ending
        with open(os.path.join(copy, row["file"]), "w", newline="") as handle:
            handle.write("\n".join(lines))
        print("planted-faults: %s line %d" % (label, index + 1))
        print("    - %s" % row["anchor"].strip())
        print("    + %s" % row["mutated"].strip())

        # A fault that Icarus rejects has not been caught by a test
        if row["kind"] == "rtl":
            broken = [check for check in row["checks"]
                      if not builds(copy, check, os.path.join(copy, "build-" + check + ".log"))]
            if broken:
                print("planted-faults: %s FAIL, does not build for %s; mark the row 'removed: does not build'"
                      % (row["id"], ", ".join(broken)))
                failed += 1
                continue

        caught = None
        outcome = []
        for check in row["checks"]:
            code = run_make(copy, check, os.path.join(copy, check + ".log"), args.limit)
            if code is None:
                outcome.append("%s timed out" % check)
                continue
            if code != 0:
                caught = check
                break
            outcome.append("%s passed" % check)
        elapsed = time.time() - start
        if caught:
            print("planted-faults: %s caught by %s (%.0f s)" % (row["id"], caught, elapsed))
            passed += 1
        else:
            print("planted-faults: %s ESCAPED, %s (%.0f s)" % (row["id"], ", ".join(outcome), elapsed))
            failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE, help="fault table, relative to the repository")
    commands = parser.add_subparsers(dest="command", required=True)

    draw = commands.add_parser("draw", help="draw new rows and append them to the table")
    draw.add_argument("--seed", required=True)
    draw.add_argument("--count", type=int, required=True)
    draw.add_argument("--kind", choices=KINDS, default="rtl")
    draw.add_argument("--only", action="append", default=[], help="restrict to files matching this pattern")

    run = commands.add_parser("run", help="plant each live fault in a copy and run its checks")
    run.add_argument("ids", nargs="*")
    run.add_argument("--build", default="build/faults")
    run.add_argument("--limit", type=int, default=300, help="seconds allowed for one check")
    run.add_argument("--budget", type=int, default=3600, help="seconds after which no further row is started")

    commands.add_parser("check-table", help="check that every live anchor is in its file")

    mark = commands.add_parser("mark", help="set a row's state, for example 'equivalent: reason'")
    mark.add_argument("id")
    mark.add_argument("state")

    args = parser.parse_args()
    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    try:
        if args.command == "draw":
            return command_draw(args)
        if args.command == "run":
            return command_run(args)
        if args.command == "mark":
            return command_mark(args)
        return command_check_table(args)
    except (RuntimeError, OSError) as error:
        print("plant_faults: error: %s" % error)
        print("plant_faults: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
