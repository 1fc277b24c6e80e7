#!/usr/bin/env python3
# Write runs/targets.csv from the README's table of targets, with the earlier releases' figures
# beside them from their tagged tables: targets_csv.py BASE_RUN BASE_COMMIT FINAL_RUN FINAL_COMMIT

import csv
import io
import subprocess
import sys

# Each earlier release with the commit whose table holds its figures, the last commit of each
# release, since the tables of 1.1 and 1.2 were written after their tags.
OLD_RELEASES = [("v1.5", "7a91d3c"), ("v1.4", "ca35d50"), ("v1.3", "237d794"), ("v1.2", "d17b4dd"), ("v1.1", "a2b812e"), ("v1.0", "v1.0")]


def table_rows(text):
    start = text.index("   * - Target\n")
    end = text.index("\n\n", text.index("   * - Size\n"))
    rows = []
    for line in text[start:end].split("\n"):
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            rows[-1].append(line[7:].strip())
        elif line.strip():
            rows[-1][-1] += " " + line.strip()
    return rows[1:]


def old_release(commit):
    text = subprocess.run(["git", "show", f"{commit}:runs/targets.csv"], capture_output=True,
                          text=True, check=True).stdout
    return {row["target"]: row for row in csv.DictReader(io.StringIO(text))}


def main(arguments):
    if len(arguments) != 4:
        sys.exit("usage: targets_csv.py BASE_RUN BASE_COMMIT FINAL_RUN FINAL_COMMIT")
    base_run, base_commit, final_run, final_commit = arguments
    rows = table_rows(open("README.rst").read())
    old = {tag: old_release(commit) for tag, commit in OLD_RELEASES}
    last = OLD_RELEASES[0][0]
    writer = csv.writer(open("runs/targets.csv", "w"), lineterminator="\n")
    old_columns = ["base_run", "base_commit", "base_figure", "final_run", "final_commit", "final_figure"]
    writer.writerow(["target", "specification", "base_run", "base_commit", "base_figure",
                     "final_run", "final_commit", "final_figure", f"change_from_{last[1:]}"]
                    + [f"{tag}_{column}" for tag, _ in OLD_RELEASES for column in old_columns])
    unmatched = set(old[last])
    for row in rows:
        if len(row) != 5:
            sys.exit(f"targets_csv: row {row[0]} has {len(row)} cells, not 5")
        target, specification, base, final, change = [cell.replace("``", "") for cell in row]
        if target not in old[last] and not change.lower().startswith("new target"):
            sys.exit(f"targets_csv: {target} is not in {last}'s table and its change does not say new target")
        unmatched.discard(target)
        earlier = []
        for tag, _ in OLD_RELEASES:
            before = old[tag].get(target)
            earlier += [before[column] if before else "" for column in old_columns]
        writer.writerow([target, specification, base_run, base_commit, base, final_run, final_commit, final, change]
                        + earlier)
    if unmatched:
        sys.exit(f"targets_csv: {last}'s targets missing here: {', '.join(sorted(unmatched))}")
    print(f"targets_csv: {len(rows)} targets, the figures of {' and '.join(tag for tag, _ in OLD_RELEASES)} beside them")


if __name__ == "__main__":
    main(sys.argv[1:])
