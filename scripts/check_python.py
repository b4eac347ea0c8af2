#!/usr/bin/env python3
import importlib
import importlib.metadata
import pathlib
import re
import sys

if len(sys.argv) > 1:
    requirements = pathlib.Path(sys.argv[1])
else:
    requirements = pathlib.Path(__file__).resolve().parent.parent / "requirements.txt"


def normalize(name):
    return re.sub(r"[-_.]+", "-", name).lower()


try:
    lines = requirements.read_text().splitlines()
except OSError as error:
    sys.exit(f"python packages: can't read {requirements}: {error.strerror}")

packages = []
for number, line in enumerate(lines, 1):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9._-]*", line):
        sys.exit(f"python packages: {requirements} line {number}: '{line}' is not a bare package name")
    packages.append(line)
if not packages:
    sys.exit(f"python packages: {requirements} lists no package")

# modules of each installed distribution, whose names may differ from it
modules = {}
for module, distributions in importlib.metadata.packages_distributions().items():
    for distribution in distributions:
        modules.setdefault(normalize(distribution), []).append(module)

missing = []
for package in packages:
    names = modules.get(normalize(package), [])
    same = normalize(package).replace("-", "_")
    if same in names:
        names = [same]
    try:
        if not names:
            raise ImportError(package)
        for name in names:
            importlib.import_module(name)
    except ImportError:
        missing.append(package)

if missing:
    print(f"python packages missing for {sys.executable}: {' '.join(missing)}", file=sys.stderr)
    print(f"install them with: python3 -m pip install -r {sys.argv[1] if len(sys.argv) > 1 else 'requirements.txt'}", file=sys.stderr)
    sys.exit(1)
