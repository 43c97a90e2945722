"""Reader of the layout's Tcl settings: the common file and the level's own."""

import os
import re
from typing import NamedTuple


class SettingsError(Exception):
    pass


class Setting(NamedTuple):
    value: str
    path: str
    line: int


# TCL WORDS
def _close(text, start, path, line):
    """Index after the brace, bracket or quote that closes the one at start."""
    opening = text[start]
    if opening == '"':
        index = start + 1
        while index < len(text):
            if text[index] == "\\":
                index += 2
                continue
            if text[index] == '"':
                return index + 1
            index += 1
        raise SettingsError(f"{path}:{line}: no closing quote")
    closing = "}" if opening == "{" else "]"
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == opening:
            depth += 1
        elif char == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        elif opening == "[" and char in "{[":
            index = _close(text, index, path, line)
            continue
        index += 1
    raise SettingsError(f"{path}:{line}: no closing {closing}")


def commands(text, path, first_line=1):
    """Each command of a Tcl script as (line, words). A braced word keeps its
    inner text, every other word its text as written."""
    found = []
    index = 0
    line = first_line
    while index < len(text):
        char = text[index]
        if char in " \t;":
            index += 1
            continue
        if char == "\n":
            line += 1
            index += 1
            continue
        if char == "\\" and text[index + 1:index + 2] == "\n":
            line += 1
            index += 2
            continue
        if char == "#":
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
            continue

        start_line = line
        words = []
        while index < len(text) and text[index] not in "\n;":
            char = text[index]
            if char in " \t":
                index += 1
                continue
            if char == "\\" and text[index + 1:index + 2] == "\n":
                line += 1
                index += 2
                continue
            if char == "{":
                end = _close(text, index, path, line)
                words.append(text[index + 1:end - 1])
            elif char == '"':
                end = _close(text, index, path, line)
                words.append(text[index + 1:end - 1])
            else:
                end = index
                while end < len(text) and text[end] not in " \t\n;":
                    if text[end] == "[":
                        end = _close(text, end, path, line)
                    elif text[end] == "\\":
                        end += 2
                    else:
                        end += 1
                words.append(text[index:end])
            line += text.count("\n", index, end)
            index = end
        found.append((start_line, words))
    return found


def words_of(text, path="", line=0):
    """A Tcl list as its elements."""
    elements = []
    for _, words in commands(text, path, line):
        elements.extend(words)
    return elements


# ONE FILE
DEFAULT = re.compile(r"^!\s*\[info exists (\w+)\]$")
CHOICE = re.compile(r"^\[info exists ::env\((\w+)\)\]$")
CHOICE_BODY = re.compile(r"^dict for \{name value\} \[dict get \$(\w+) \$::env\((\w+)\)\] \{ set \$name \$value \}$")


def read_file(path):
    """The settings that one file sets, its defaults and its choices by the
    environment. Any other top-level command is refused, so that nothing in
    the file is silently left out."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise SettingsError(f"cannot read {path}: {error}") from None

    settings = {}
    defaults = []
    choices = []
    for line, words in commands(text, path):
        keyword = words[0]
        if keyword == "set" and len(words) == 3 and re.fullmatch(r"\w+", words[1]):
            name = words[1]
            if name in settings:
                raise SettingsError(f"{path}:{line}: {name} set again (first on line {settings[name].line})")
            settings[name] = Setting(words[2], path, line)
        elif keyword in ("proc", "source"):
            continue
        elif keyword == "if" and len(words) == 3 and DEFAULT.match(words[1].strip()):
            # if {![info exists NAME]} {set NAME VALUE ...}
            body = commands(words[2], path, line)
            if not body or any(command[0] != "set" or len(command) != 3 for _, command in body):
                raise SettingsError(f"{path}:{line}: a default may only set values")
            defaults.append((DEFAULT.match(words[1].strip()).group(1),
                             [(command[1], Setting(command[2], path, number)) for number, command in body]))
        elif keyword == "if" and len(words) == 3 and CHOICE.match(words[1].strip()):
            # if {[info exists ::env(NAME)]} {dict for ... [dict get $TABLE $::env(NAME)] ...}
            variable = CHOICE.match(words[1].strip()).group(1)
            body = " ".join(words[2].split())
            match = CHOICE_BODY.match(body)
            if not match or match.group(2) != variable:
                raise SettingsError(f"{path}:{line}: cannot read the choice by {variable}")
            choices.append((variable, match.group(1), path, line))
        else:
            raise SettingsError(f"{path}:{line}: cannot read '{' '.join(words)[:60]}'")
    return settings, defaults, choices


# ALL FILES
def read(paths, environment=None):
    """Settings of the common file and the level's file, in that order, as a
    name to Setting map. A name that two files set is refused, because the
    level's file is sourced after the common one and would hide it."""
    environment = os.environ if environment is None else environment
    merged = {}
    defaults = []
    choices = []
    for path in paths:
        settings, file_defaults, file_choices = read_file(path)
        for name, setting in settings.items():
            if name in merged:
                first = merged[name]
                raise SettingsError(f"{name} is set in both {first.path}:{first.line} and {path}:{setting.line}")
            merged[name] = setting
        defaults.extend(file_defaults)
        choices.extend(file_choices)

    # The level's file takes a floorplan of its study from the environment,
    # as the flow does.
    for variable, table_name, path, line in choices:
        if variable not in environment:
            continue
        if table_name not in merged:
            raise SettingsError(f"{path}:{line}: no setting {table_name}")
        elements = words_of(merged[table_name].value, path, merged[table_name].line)
        table = dict(zip(elements[0::2], elements[1::2]))
        chosen = environment[variable]
        if len(elements) % 2 or chosen not in table:
            raise SettingsError(f"{path}:{line}: {variable}={chosen} is none of {' '.join(table)}")
        choice = words_of(table[chosen], path, line)
        if len(choice) % 2:
            raise SettingsError(f"{path}:{line}: {table_name} {chosen} is no list of names and values")
        for name, value in zip(choice[0::2], choice[1::2]):
            merged[name] = Setting(value, path, line)

    for condition, values in defaults:
        if condition not in merged:
            for name, setting in values:
                merged[name] = setting

    # a value that only names another setting takes that one's value
    for name, setting in merged.items():
        seen = {name}
        value = setting.value
        while re.fullmatch(r"\$\w+", value) and value[1:] in merged and value[1:] not in seen:
            seen.add(value[1:])
            value = merged[value[1:]].value
        merged[name] = setting._replace(value=value)
    return merged


def described(paths):
    return " and ".join(paths)


def require(settings, names, paths):
    """The values of the named settings, or an error for the first missing."""
    for name in names:
        if name not in settings:
            raise SettingsError(f"{described(paths)}: no setting {name}")
    return {name: settings[name].value for name in names}
