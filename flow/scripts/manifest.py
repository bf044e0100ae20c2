# ============================================================================
# manifest.py : hand-off folder of one revision with its manifest
# ============================================================================
import hashlib
import os
import shutil
import subprocess
import sys

build, revision, target = sys.argv[1:4]
views = os.path.join(build, "views")
files = [
    (os.path.join(build, "6_final.gds"), f"{revision}.gds", "layout, SRAMs merged"),
    (os.path.join(views, "efg.lef"), f"{revision}.lef", "abstract"),
    (os.path.join(build, "6_final.v"), f"{revision}.v", "netlist"),
    (os.path.join(build, "6_final_pg.v"), f"{revision}_pg.v", "netlist with supplies"),
]
for corner in ("slow", "typ", "fast"):
    files.append((os.path.join(views, f"efg_{corner}.lib"), f"{revision}_{corner}.lib", f"timing model, func, {corner}"))
    files.append((os.path.join(views, f"efg_shift_{corner}.lib"), f"{revision}_shift_{corner}.lib",
                  f"timing model, shift, {corner}"))
    files.append((os.path.join(views, f"efg_{corner}.spef"), f"{revision}_{corner}.spef", f"parasitics, {corner}"))
for mode in ("func", "shift"):
    files.append((os.path.join(views, f"efg_{mode}.sdc"), f"{revision}_{mode}.sdc", f"constraints, {mode}"))

missing = [source for source, _, _ in files if not os.path.isfile(source) or not os.path.getsize(source)]
if missing:
    sys.exit("manifest.py: missing or empty: " + ", ".join(missing))

shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                       text=True).stdout.strip()
lines = [f"revision  {revision}",
         f"commit    {commit or 'unknown'}{' with uncommitted changes' if dirty else ''}",
         f"run       {os.environ.get('RUN_NAME', 'unnamed')}",
         f"database  {os.path.join(build, '6_final.odb')}",
         "",
         f"{'file':32s} {'sha256':16s} contents"]
for source, name, contents in files:
    shutil.copyfile(source, os.path.join(target, name))
    digest = hashlib.sha256(open(source, "rb").read()).hexdigest()[:16]
    lines.append(f"{name:32s} {digest} {contents}")
with open(os.path.join(target, "MANIFEST"), "w") as manifest:
    manifest.write("# Written by flow/scripts/manifest.py\n" + "\n".join(lines) + "\n")
print("\n".join(lines))
