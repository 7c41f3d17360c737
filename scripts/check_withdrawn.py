#!/usr/bin/env python3
import gzip
import os
import re
import sys

WITHDRAWN = re.compile(rb"256x128", re.IGNORECASE)
GDS_SUFFIXES = (".gds", ".gds2", ".gdsii", ".gds.gz", ".oas")
LIST_SUFFIXES = (".list", ".txt", ".f")


def read_bytes(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rb") as stream:
            return stream.read()
    with open(path, "rb") as stream:
        return stream.read()


def text_hits(path, data):
    if not WITHDRAWN.search(data):
        return []
    hits = []
    for number, line in enumerate(data.splitlines(), 1):
        if WITHDRAWN.search(line):
            hits.append(f"{path}:{number}: {line.decode(errors='replace').strip()[:160]}")
    return hits


# GDS
# Cell names are read with KLayout's Python module, or with gdstk where KLayout is missing.
def gds_cell_names(path):
    try:
        import klayout.db as db
    except ImportError:
        db = None
    if db is not None:
        layout = db.Layout()
        layout.read(path)
        return [cell.name for cell in layout.each_cell()]
    import gdstk
    if path.endswith(".oas"):
        library = gdstk.read_oas(path)
    else:
        library = gdstk.read_gds(path)
    return [cell.name for cell in library.cells]


# LEF LIST
# A list names one LEF a line. Both the names and the files they name are searched. A relative
# name is taken from the working folder, else from the list's own folder.
def listed_files(path, data):
    names = []
    for line in data.decode(errors="replace").splitlines():
        for word in line.split():
            if not word.endswith((".lef", ".lef.gz")):
                continue
            if not os.path.isabs(word) and not os.path.exists(word):
                word = os.path.join(os.path.dirname(path), word)
            names.append(word)
    return names


def check(path):
    if not os.path.isfile(path):
        return [], [f"{path}: no such file"]
    if path.lower().endswith(GDS_SUFFIXES):
        try:
            names = gds_cell_names(path)
        except Exception as error:
            return [], [f"{path}: cannot read the GDS ({error})"]
        if not names:
            return [], [f"{path}: no cell in the GDS"]
        return [f"{path}: cell {name}" for name in names if WITHDRAWN.search(name.encode())], []

    try:
        data = read_bytes(path)
    except OSError as error:
        return [], [f"{path}: {error}"]
    if not data:
        return [], [f"{path}: empty file"]
    hits = text_hits(path, data)
    errors = []
    if path.endswith(LIST_SUFFIXES):
        listed = listed_files(path, data)
        if not listed:
            errors.append(f"{path}: names no LEF file")
        for name in listed:
            more_hits, more_errors = check(name)
            hits += more_hits
            errors += more_errors
    return hits, errors


def main():
    if len(sys.argv) < 2:
        print("usage: check_withdrawn.py FILE...", file=sys.stderr)
        return 1
    hits = []
    errors = []
    for path in sys.argv[1:]:
        file_hits, file_errors = check(path)
        hits += file_hits
        errors += file_errors
        if not file_hits and not file_errors:
            print(f"clean: {path}")
    for hit in hits:
        print(f"withdrawn shape: {hit}")
    for error in errors:
        print(f"check_withdrawn: {error}", file=sys.stderr)
    print(f"withdrawn_references {len(hits)}")
    return 1 if hits or errors else 0


if __name__ == "__main__":
    sys.exit(main())
