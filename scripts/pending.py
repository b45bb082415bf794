"""Open items of the project's own checks"""

import fnmatch
import os


class Pending:
    """Rows whose key has no colon, and which of them a check has used."""

    def __init__(self, path, prefix):
        self.rows = {}
        self.used = set()
        self.prefix = prefix
        if path and os.path.exists(path):
            for line in open(path):
                words = line.split(None, 1)
                if not words or words[0].startswith("#") or ":" in words[0]:
                    continue
                if words[0].startswith(prefix):
                    self.rows[words[0]] = words[1].strip() if len(words) > 1 else ""

    def covers(self, key):
        """The reason of the row that lists this key, or None."""
        for pattern, reason in self.rows.items():
            if fnmatch.fnmatchcase(key, pattern):
                self.used.add(pattern)
                return reason
        return None

    def stale(self):
        """Rows under which nothing failed."""
        return sorted(set(self.rows) - self.used)
