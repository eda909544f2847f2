# DEF section reader

import re


class Unreadable(Exception):
    pass


def statements(path, section):
    """Statements of one DEF section, each as a list of words."""
    declared = None
    result = []
    statement = ""
    try:
        handle = open(path, encoding="ascii", errors="strict")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    with handle:
        inside = False
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(rf"^{section} (\d+) ;$", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text == f"END {section}":
                inside = False
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 2 or words[0] != "-":
                raise Unreadable(f"{path}:{number}: cannot read {section} statement '{' '.join(words[:4])}'")
            result.append(words)
        if inside or declared is None:
            raise Unreadable(f"{path}: no complete {section} section")
    if len(result) != declared:
        raise Unreadable(f"{path}: {section} declares {declared} statements and holds {len(result)}")
    return result
