"""Hand-off manifest"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + (" with uncommitted changes" if changed else "")


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    lines = [f"Kithara-SME hand-off views, commit {commit()}", "",
             f"{'file':<40} {'bytes':>12}  md5"]
    for level in options.levels:
        files = sorted(path for path in (options.folder / level).iterdir() if path.is_file())
        if not files:
            sys.exit(f"manifest: {options.folder / level} holds no files")
        print(f"manifest: {len(files)} files of {level}")
        for path in files:
            lines.append(f"{level + '/' + path.name:<40} {path.stat().st_size:>12}  {md5(path)}")
    options.out.write_text("\n".join(lines) + "\n")
    print(f"manifest: {options.out}")


if __name__ == "__main__":
    main()
