#!/usr/bin/env python3
# Built files that a sign-off configuration reads
#
# Usage: signoff_inputs.py signoff/LEVEL.toml [NAME=VALUE ...]
#
# Prints every path under build/ that the configuration, the files that it
# includes and its design file name, one a line, for make to build before the
# sign-off of that level starts. Reports of other levels' sign-off runs
# (build/signoff/) are left out, since the sign-off loop itself writes them in
# its order. An included file under build/ that is not built yet is printed
# without being read. A configuration that can't be read, or a $name without
# a value, stops the script with exit 1.

import json
import os
import re
import sys
import tomllib


def fail(message):
    print(f"signoff-inputs: {message}", file=sys.stderr)
    sys.exit(1)


def expand(text, variables):
    def lookup(match):
        name = match.group(1)
        if name not in variables:
            fail(f"no value for ${name} in '{text}'")
        return variables[name]

    return re.sub(r"\$([A-Za-z_][A-Za-z0-9_]*)", lookup, text)


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read {path}: {error}")


if len(sys.argv) < 2:
    fail("usage: signoff_inputs.py signoff/LEVEL.toml [NAME=VALUE ...]")

# Variables: the configuration's own, then the command line's
top = load(sys.argv[1])
variables = {"PDK_ROOT": "$PDK_ROOT", "FLOW_HOME": "$FLOW_HOME"}
variables.update({key: str(value) for key, value in top.get("vars", {}).items()})
for setting in sys.argv[2:]:
    name, _, value = setting.partition("=")
    variables[name] = value

# Configuration and its includes, depth first
documents = []
pending = [sys.argv[1]]
while pending:
    path = pending.pop(0)
    # List a built include that is missing, and read it once it is built
    if path != sys.argv[1] and path.startswith("build/") and not os.path.exists(path):
        continue
    document = top if path == sys.argv[1] else load(path)
    documents.append(document)
    include = document.get("include", [])
    if isinstance(include, str):
        include = [include]
    pending.extend(expand(item, variables) for item in include)

# Design files named by the configurations
for document in list(documents):
    design = document.get("design")
    if design:
        path = expand(design, variables)
        try:
            with open(path) as handle:
                documents.append(json.load(handle))
        except (OSError, json.JSONDecodeError) as error:
            fail(f"can't read {path}: {error}")

paths = set()
for document in documents:
    for text in strings(document):
        if not text.startswith("build/"):
            continue
        path = expand(text, variables)
        if path.startswith("build/signoff/"):
            continue
        paths.add(path)

for path in sorted(paths):
    print(path)
