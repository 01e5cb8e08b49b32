"""Writes the manifest of a hand-off folder: each file's size and sha256, the commit and the sign-off run of the views."""

import hashlib
import os
import subprocess
import sys


def git(*args):
    result = subprocess.run(["git", "--no-optional-locks", *args], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest.py: git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def status(path):
    return open(path).read().strip() if os.path.isfile(path) else "unknown"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: manifest.py HANDOFF_DIR SIGNOFF_DIR DESIGN")
    folder, signoff_dir, design = sys.argv[1:4]
    names = sorted(name for name in os.listdir(folder) if name != "manifest.txt")
    if not names:
        sys.exit(f"manifest.py: {folder} is empty")
    paths = [os.path.join(folder, name) for name in names]

    # SIGN-OFF RUN
    # A run belongs to the views only if it started after the last of them
    # was written, as the signoff target orders it. The self-contained SDC are
    # left out, because the hand-off step writes them from the layout after
    # the run and checks them against the layout there.
    log = os.path.join(signoff_dir, f"{design}.log")
    run = os.path.join(signoff_dir, design)
    newest = max(os.path.getmtime(path) for path in paths if not path.endswith(".sdc"))
    if os.path.isfile(log) and os.path.getmtime(log) >= newest:
        verdicts = [line.strip() for line in open(log, errors="replace") if line.startswith("SIGNOFF ")]
        verdict = verdicts[-1] if verdicts else "no verdict line in its log"
        run_lines = [f"sign-off run: {run}", f"verdict: {verdict}",
                     f"sign-off exit: {status(os.path.join(signoff_dir, f'{design}.status'))}",
                     f"own checks exit: {status(os.path.join(signoff_dir, 'own_checks.status'))}"]
    else:
        run_lines = [f"sign-off run: none since these views were built ({log} is missing or older)"]

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    lines = [f"Hand-off views of {design}", f"commit: {commit}"
             + (f", with {len(changed)} changed or new files in the worktree: {', '.join(changed[:8])}"
                + (" and more" if len(changed) > 8 else "") if changed else ", worktree clean"),
             *run_lines, "", f"{'bytes':>12}  {'sha256':64}  file"]
    lines += [f"{os.path.getsize(path):>12}  {digest(path)}  {name}" for name, path in zip(names, paths)]
    with open(os.path.join(folder, "manifest.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))


if __name__ == "__main__":
    main()
