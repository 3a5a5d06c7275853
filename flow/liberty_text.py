# ---------------------------------------------------------------------------
# liberty_text.py  Group search in written Liberty text
# ---------------------------------------------------------------------------
import re


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def groups(text, head):
    found = []
    for match in re.finditer(rf"^[ \t]*{head}\s*\(", text, re.M):
        found.append(text[match.start():group_end(text, match.start())])
    return found


def attribute(group, name):
    match = re.search(rf'^[ \t]*{name}\s*:\s*"?([^";]+)"?\s*;', group, re.M)
    return match.group(1).strip() if match else None
