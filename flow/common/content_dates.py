import hashlib
import json
import os
import subprocess
import sys

cache_path = sys.argv[1]

listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
files = [name for name in listing.stdout.decode().split("\0") if name]

try:
    with open(cache_path) as cache:
        known = json.load(cache)
except (OSError, ValueError):
    known = {}

# a file whose content is unchanged gets back the date it had when that
# content was first seen, so make redoes a stage only for a real change
seen = {}
for name in files:
    if os.path.islink(name) or not os.path.isfile(name):
        continue
    with open(name, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    status = os.stat(name)
    if name in known and known[name][0] == digest:
        if status.st_mtime_ns != known[name][1]:
            os.utime(name, ns=(status.st_atime_ns, known[name][1]))
        seen[name] = known[name]
    else:
        seen[name] = [digest, status.st_mtime_ns]

# a make of its own may run beside this one, so each writes its own copy
os.makedirs(os.path.dirname(cache_path), exist_ok=True)
scratch = f"{cache_path}.{os.getpid()}"
with open(scratch, "w") as cache:
    json.dump(seen, cache)
os.replace(scratch, cache_path)
