"""Mutation operators, eligible lines and line re-location for planted bugs."""
import difflib
import re
from pathlib import Path

# Fixed operator list. Each entry names the kind of file it applies to.
OPERATORS = {
    "invert-condition": "rtl",
    "swap-add-subtract": "rtl",
    "constant-off-by-one": "rtl",
    "arithmetic-to-logical-shift": "rtl",
    "drop-saturation": "rtl",
    "swap-concatenation": "rtl",
    "relational-boundary": "rtl",
    "stuck-reset-value": "rtl",
    "swap-and-or": "rtl",
    "pll-divider": "rtl",
    "move-pin": "lpf",
    "change-io-type": "lpf",
    "change-vccio": "lpf",
    "change-frequency": "lpf",
    "drop-tool-option": "shell",
    "change-tool-option": "shell",
}

# Catching checks by file. Operators with their own catcher override the file.
COVERAGE = {
    "rtl/core/pnt_slicer.sv": ["unit-slicer-cross", "unit-slicer"],
    "rtl/core/pnt_pkg.sv": ["unit-mode-table", "unit-slicer-cross", "unit-smoother"],
    "rtl/core/pnt_rotator_bank.sv": ["unit-rotator_bank"],
    "rtl/core/pnt_add_subtract.sv": ["equiv-paths", "unit-rotator_bank"],
    "rtl/core/pnt_equalizer.sv": ["unit-equalizer"],
    "rtl/core/pnt_tentative_path.sv": ["unit-tentative_path"],
    "rtl/core/pnt_known_symbols.sv": ["unit-known_symbols"],
    "rtl/core/pnt_ne_builder.sv": ["unit-ne_builder"],
    "rtl/core/pnt_solver.sv": ["unit-solver"],
    "rtl/core/pnt_divider.sv": ["unit-solver"],
    "rtl/core/pnt_predictor.sv": ["unit-predictor"],
    "rtl/core/pnt_phase_generator.sv": ["unit-phase_generator"],
    "rtl/core/pnt_estimator.sv": ["unit-estimator"],
    "rtl/core/pnt_smoother.sv": ["unit-smoother"],
    "rtl/core/pnt_block_buffer.sv": ["unit-block_buffer"],
    "rtl/core/pnt_ram_sdp.sv": ["unit-block_buffer", "unit-smoother"],
    "rtl/core/pnt_delay.sv": ["unit-block_buffer", "unit-smoother"],
    "rtl/core/pnt_final_path.sv": ["unit-final_path"],
    "rtl/core/pnt_quality.sv": ["unit-final_path"],
    "rtl/core/pnt_link_aligner.sv": ["unit-acquisition"],
    "rtl/core/pnt_frame_sync.sv": ["unit-acquisition"],
    "rtl/core/pnt_acquisition.sv": ["unit-acquisition"],
    "rtl/core/pnt_acq_coarse.sv": ["unit-acquisition"],
    "rtl/core/pnt_acq_correlator.sv": ["unit-acquisition"],
    "rtl/core/pnt_acq_cordic.sv": ["unit-acquisition"],
    "rtl/io/pnt_rx_link.sv": ["lanes-rx"],
    "rtl/io/pnt_rx_lane.sv": ["lanes-rx"],
    "rtl/io/pnt_rx_clock_control.sv": ["lanes-rx"],
    "rtl/io/pnt_sync_counter.sv": ["lanes-rx"],
    "rtl/io/pnt_tx_link.sv": ["lanes-tx"],
    "rtl/io/pnt_async_fifo.sv": ["lanes-rx", "lanes-tx"],
    "rtl/io/pnt_reset_sync.sv": ["lanes-rx", "lanes-tx"],
    "rtl/io/pnt_sync_bit.sv": ["lanes-rx", "lanes-tx"],
    "rtl/io/pnt_eclk_start.sv": ["lanes-tx", "lanes-rx"],
    "rtl/top/pnt_clocking.sv": ["top-sim"],
    "rtl/top/pnt_reset_tree.sv": ["top-sim"],
    "rtl/top/pnt_rx_pins.sv": ["top-sim"],
    "rtl/top/pnt_tx_pins.sv": ["top-sim"],
    "rtl/top/pnt_top.sv": ["top-sim"],
    "rtl/bus/pnt_handshake.sv": ["top-sim"],
    "rtl/bus/pnt_parameter_queue.sv": ["bus-test", "top-sim"],
    "rtl/bus/pnt_register_bus.sv": ["top-sim"],
    "rtl/bus/pnt_report_store.sv": ["top-sim"],
    "rtl/bus/pnt_spi_slave.sv": ["top-sim"],
    "constraints/pnt_top.lpf": ["pins-frozen"],
    "flow/pack.sh": ["boot-image"],
    "flow/synth.sh": ["synth-pack"],
    "flow/pnr.sh": ["pnr-top"],
}

OPERATOR_CHECKS = {
    "change-frequency": ["pnr-top"],
    "pll-divider": ["top-sim"],
}

SETTINGS_FOLDERS = ("constraints/", "flow/")


def file_kind(path):
    if path.endswith(".sv"):
        return "rtl"
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith(".sh"):
        return "shell"
    return None


def pool_of(path):
    return "settings" if path.startswith(SETTINGS_FOLDERS) else "design"


def catching_checks(path, operator):
    return OPERATOR_CHECKS.get(operator, COVERAGE.get(path, []))


def normalize(text):
    return " ".join(text.split())


# SystemVerilog lines

TOKEN = re.compile(r"""
    \d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+   # sized literal
  | '[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+              # unsized based literal
  | '[01xXzZ]                                       # fill literal
  | \d+\.\d+ | \d[\d_]*                             # numbers
  | \$?[A-Za-z_][\w$]*                              # names and system tasks
  | <<<|>>>|<<=|>>=|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|->|\+:|-:|::|\+\+|--
  | \S
""", re.X)

DECLARATION_WORDS = {
    "module", "endmodule", "input", "output", "inout", "logic", "wire", "reg", "bit",
    "int", "integer", "localparam", "parameter", "typedef", "genvar", "function",
    "endfunction", "task", "endtask", "import", "package", "endpackage", "for",
    "always", "always_ff", "always_comb", "always_latch", "initial", "generate",
    "endgenerate", "case", "casez", "unique", "endcase", "begin", "end", "automatic",
    "struct", "enum", "assert", "property", "cover", "final",
}

OPENERS = {"(": ")", "[": "]", "{": "}"}
CLOSERS = {")": "(", "]": "[", "}": "{"}


class Token:
    __slots__ = ("text", "start", "end", "depth", "parens")

    def __init__(self, text, start, end):
        self.text, self.start, self.end = text, start, end


def tokenize(code):
    tokens = [Token(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(code)]
    stack = []
    for token in tokens:
        if token.text in CLOSERS and stack and stack[-1][0] == CLOSERS[token.text]:
            stack.pop()
        token.depth = len(stack)
        token.parens = tuple(stack)
        if token.text in OPENERS:
            stack.append((token.text, token))
    return tokens


def matching(tokens, index):
    """Index of the bracket that closes tokens[index], or None."""
    opener, closer, level = tokens[index].text, OPENERS[tokens[index].text], 0
    for position in range(index, len(tokens)):
        if tokens[position].text == opener:
            level += 1
        elif tokens[position].text == closer:
            level -= 1
            if level == 0:
                return position
    return None


def code_lines(text):
    """Code part of every line, blank inside block comments and simulation-only regions."""
    result, in_comment, skip_depth, depth = [], False, None, 0
    for line in text.splitlines():
        code, position = "", 0
        while position < len(line):
            if in_comment:
                end = line.find("*/", position)
                if end < 0:
                    position = len(line)
                else:
                    in_comment, position = False, end + 2
            else:
                start_block = line.find("/*", position)
                start_line = line.find("//", position)
                if start_line >= 0 and (start_block < 0 or start_line < start_block):
                    code += line[position:start_line]
                    position = len(line)
                elif start_block >= 0:
                    code += line[position:start_block]
                    in_comment, position = True, start_block + 2
                else:
                    code += line[position:]
                    position = len(line)
        stripped = code.strip()
        # simulation-only code (`ifndef SYNTHESIS) carries checks, not logic
        if stripped.startswith(("`ifdef", "`ifndef")):
            depth += 1
            if stripped.split()[:2] == ["`ifndef", "SYNTHESIS"] and skip_depth is None:
                skip_depth = depth
            result.append("")
            continue
        if stripped.startswith("`else") and skip_depth == depth:
            skip_depth = None
            result.append("")
            continue
        if stripped.startswith("`endif"):
            if skip_depth == depth:
                skip_depth = None
            depth -= 1
            result.append("")
            continue
        result.append("" if skip_depth is not None or stripped.startswith("`") else code.rstrip())
    return result


def module_spans(codes):
    spans, name, start = [], None, 0
    for number, code in enumerate(codes):
        words = code.split()
        if words[:1] == ["module"] and len(words) > 1:
            name, start = re.match(r"\w+", words[1]).group(0), number
        elif words[:1] == ["endmodule"] and name:
            spans.append((name, start, number))
            name = None
    return spans


def scope_of_line(codes, number):
    for name, start, end in module_spans(codes):
        if start <= number <= end:
            return name
    return ""


def statement_line(code):
    words = code.split()
    if not words:
        return False
    first = re.match(r"[\w$`.]*", words[0]).group(0)
    if first in DECLARATION_WORDS or words[0].startswith((".", "`", "#", ")", "@")):
        return False
    if re.match(r"\w+\s*#\s*\(|\w+\s+\w+\s*\($", code.strip()):
        return False
    return bool(re.search(r"(?<![=!<>])=(?!=)|<=|\bif\b|\breturn\b|\?", code))


def assignment_index(tokens):
    """Index of the assignment operator of a statement, or None."""
    for index, token in enumerate(tokens):
        if token.depth == 0 and token.text in ("=", "<="):
            return index
    return None


def label_index(tokens):
    """Index of the colon that ends a case label, or -1."""
    for index, token in enumerate(tokens):
        if token.text == "?":
            return -1
        if token.depth == 0 and token.text == ":":
            return index
    return -1


def operand_end(token):
    return token.text in (")", "]", "}") or re.match(r"[\w$']", token.text) is not None


def in_width_expression(tokens, index):
    """True inside a replication count or a cast width, where a change alters widths."""
    for opener, opener_token in tokens[index].parens:
        if opener == "(":
            close = matching(tokens, tokens.index(opener_token))
            if close is not None and close + 1 < len(tokens) and tokens[close + 1].text in ("{", "'"):
                return True
    return False


def in_range_select(tokens, index):
    for opener, opener_token in tokens[index].parens:
        if opener == "[":
            position = tokens.index(opener_token)
            close = matching(tokens, position)
            inner = tokens[position + 1:close] if close else tokens[position + 1:]
            if any(t.text in (":", "+:", "-:") and t.depth == opener_token.depth + 1 for t in inner):
                return True
    return False


LITERAL = re.compile(r"(\d+)\s*'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)$")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


def literal_value(text):
    match = LITERAL.match(text)
    if match:
        return int(match.group(1)), int(match.group(4).replace("_", ""), BASES[match.group(3).lower()])
    if re.fullmatch(r"\d[\d_]*", text):
        return None, int(text.replace("_", ""))
    return None


def format_literal(text, value):
    match = LITERAL.match(text)
    width, signed, base, digits = match.groups()
    radix = BASES[base.lower()]
    if radix == 10:
        body = str(value)
    else:
        body = ""
        while value or not body:
            body = "0123456789abcdef"[value % radix] + body
            value //= radix
        body = body.rjust(len(digits.replace("_", "")), "0")
    return f"{width}'{signed}{base}{body}"


def off_by_one(text):
    parsed = literal_value(text)
    if parsed is None:
        return None
    width, value = parsed
    if width is None:
        return str(value + 1)
    base = LITERAL.match(text).group(3).lower()
    if base == "d":
        return format_literal(text, value + 1 if value + 1 < 2 ** width else value - 1)
    return format_literal(text, value ^ 1)


def is_zero(text):
    if text in ("'0", "0"):
        return True
    parsed = literal_value(text)
    return parsed is not None and parsed[1] == 0


LIMIT_WORDS = {"max", "min", "maximum", "minimum", "limit", "top", "bottom", "ceiling", "floor"}


def limit_value(expression):
    """True for an expression that is a saturation limit: a limit name, an extreme literal
    or a sign bit followed by a replicated fill."""
    text = expression.strip().rstrip(";").strip()
    text = re.sub(r"^-\s*", "", text)
    cast = re.fullmatch(r"[\w()+\-\s]*'\((.*)\)", text)
    if cast:
        text = cast.group(1).strip()
    if re.fullmatch(r"\{\s*1'b[01]\s*,\s*\{.*\}\s*\}", text):
        return True
    if re.fullmatch(r"[\w:']+", text):
        name = text.split("::")[-1]
        if set(name.lower().split("_")) & LIMIT_WORDS:
            return True
        parsed = literal_value(name)
        if parsed and parsed[0] and parsed[0] > 2:
            width, value = parsed
            if re.match(r"\d+'[sS]", name):
                return value in (2 ** (width - 1) - 1, 2 ** (width - 1))
            return value == 2 ** width - 1
    return False


def limit_statement(code):
    """True for an assignment or return whose value is a saturation limit."""
    match = re.match(r"\s*(?:return\b|[\w.\[\]\s]+?(?:<=|=)(?!=))(.*);\s*$", code)
    return bool(match) and limit_value(match.group(1))


def reset_condition(condition):
    condition = condition.strip()
    if re.search(r"(?i)(reset|rst)\w*_n\b", condition):
        return bool(re.match(r"[!~]\s*\(?\s*\w*(reset|rst)\w*_n\b", condition))
    return bool(re.match(r"\(?\s*\w*(reset|rst)\w*\s*\)?$", condition, re.I))


def enclosing_if(codes, number):
    """Condition of the if that governs line number, or None."""
    code = codes[number]
    tokens = tokenize(code)
    for index, token in enumerate(tokens):
        if token.text == "if" and index + 1 < len(tokens) and tokens[index + 1].text == "(":
            close = matching(tokens, index + 1)
            if close is not None and close + 1 < len(tokens):
                return code[tokens[index + 1].end:tokens[close].start]
    indent = len(code) - len(code.lstrip())
    for previous in range(number - 1, max(number - 12, -1), -1):
        line = codes[previous]
        if not line.strip():
            continue
        level = len(line) - len(line.lstrip())
        if level >= indent:
            continue
        stripped = line.strip()
        match = re.match(r"(?:end\s+)?(?:else\s+)?if\s*\(", stripped)
        if match:
            tokens = tokenize(stripped)
            start = next(i for i, t in enumerate(tokens) if t.text == "(")
            close = matching(tokens, start)
            if close is None:
                return None
            return stripped[tokens[start].end:tokens[close].start]
        if re.match(r"(end\s+)?else\b|(always|initial|case|for)\b", stripped):
            return None
        indent = level
    return None


def rtl_sites(operator, codes, number):
    """(start, end, replacement) of every place in the line that the operator changes."""
    code = codes[number]
    if not statement_line(code):
        return []
    tokens = tokenize(code)
    assign = assignment_index(tokens)
    sites = []

    if operator == "invert-condition":
        for index, token in enumerate(tokens):
            if token.text == "if" and index + 1 < len(tokens) and tokens[index + 1].text == "(":
                close = matching(tokens, index + 1)
                if close is not None:
                    inner = code[tokens[index + 1].end:tokens[close].start]
                    sites.append((tokens[index + 1].start, tokens[close].end, f"(!({inner}))"))

    elif operator == "swap-add-subtract":
        for index, token in enumerate(tokens):
            if token.text not in ("+", "-") or index == 0 or not operand_end(tokens[index - 1]):
                continue
            if any(opener == "[" for opener, _ in token.parens) or in_width_expression(tokens, index):
                continue
            sites.append((token.start, token.end, "-" if token.text == "+" else "+"))

    elif operator == "constant-off-by-one":
        label = label_index(tokens)
        for index, token in enumerate(tokens):
            if index <= label:
                continue
            replacement = off_by_one(token.text)
            if replacement is None or in_width_expression(tokens, index) or in_range_select(tokens, index):
                continue
            if index + 1 < len(tokens) and tokens[index + 1].text in ("'", "{"):
                continue
            if assign is not None and index < assign and not any(o == "[" for o, _ in token.parens):
                continue
            sites.append((token.start, token.end, replacement))

    elif operator == "arithmetic-to-logical-shift":
        sites = [(t.start, t.end, ">>") for t in tokens if t.text == ">>>"]

    elif operator == "drop-saturation":
        following = next((codes[n] for n in range(number + 1, min(number + 3, len(codes)))
                          if codes[n].strip()), "")
        for index, token in enumerate(tokens):
            if token.text == "if" and index + 1 < len(tokens) and tokens[index + 1].text == "(":
                close = matching(tokens, index + 1)
                if close is None:
                    continue
                body = code[tokens[close].end:].strip()
                if body in ("", "begin"):
                    body = following
                if limit_statement(body):
                    sites.append((tokens[index + 1].start, tokens[close].end, "(1'b0)"))
        if assign is not None:
            marks = [i for i, t in enumerate(tokens) if t.text == "?" and i > assign]
            colons = [i for i, t in enumerate(tokens) if t.text == ":" and i > assign]
            if len(marks) == 1 and len(colons) == 1 and marks[0] < colons[0]:
                mark, colon = marks[0], colons[0]
                end = tokens[-1].start if tokens[-1].text == ";" else len(code)
                chosen = code[tokens[mark].end:tokens[colon].start].strip()
                other = code[tokens[colon].end:end].strip()
                start = tokens[assign + 1].start
                if limit_value(chosen) and not limit_value(other):
                    sites.append((start, end, other))
                elif limit_value(other) and not limit_value(chosen):
                    sites.append((start, end, chosen))

    elif operator == "swap-concatenation":
        for index, token in enumerate(tokens):
            if token.text != "{" or index + 1 >= len(tokens) or tokens[index + 1].text == "{":
                continue
            close = matching(tokens, index)
            if close is None:
                continue
            commas = [t for t in tokens[index + 1:close] if t.depth == token.depth + 1 and t.text == ","]
            if not commas:
                continue
            starts = [token.end] + [c.end for c in commas]
            ends = [c.start for c in commas] + [tokens[close].start]
            parts = [code[a:b].strip() for a, b in zip(starts, ends)]
            for i in range(len(parts) - 1):
                if parts[i] == parts[i + 1]:
                    continue
                swapped = parts[:i] + [parts[i + 1], parts[i]] + parts[i + 2:]
                sites.append((token.start, tokens[close].end, "{" + ", ".join(swapped) + "}"))

    elif operator == "relational-boundary":
        flip = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
        for index, token in enumerate(tokens):
            if token.text not in flip or index == assign:
                continue
            if token.depth == 0 and (assign is None or index < assign):
                continue
            if any(opener == "[" for opener, _ in token.parens) or in_width_expression(tokens, index):
                continue
            sites.append((token.start, token.end, flip[token.text]))

    elif operator == "stuck-reset-value":
        if assign is not None and tokens[-1].text == ";" and len(tokens) == assign + 3:
            value = tokens[assign + 1]
            if literal_value(value.text) is not None or value.text in ("'0", "'1"):
                condition = enclosing_if(codes, number)
                if condition is not None and reset_condition(condition):
                    sites.append((value.start, value.end, "'1" if is_zero(value.text) else "'0"))

    elif operator == "swap-and-or":
        sites = [(t.start, t.end, "||" if t.text == "&&" else "&&")
                 for t in tokens if t.text in ("&&", "||")]

    return sites


PLL_DIVIDER = re.compile(r"^\s*\.(CLKI_DIV|CLKFB_DIV|CLKOP_DIV|CLKOS\d?_DIV)\s*\(\s*(\d+)\s*\)")


def pll_sites(codes, number):
    match = PLL_DIVIDER.match(codes[number])
    if not match:
        return []
    value = int(match.group(2))
    return [(match.start(2), match.end(2), str(value + 1))]


# LPF lines

IO_TYPE_SWAP = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS25",
                "LVCMOS18": "LVCMOS25"}
VCCIO_SWAP = {"3.3": "2.5", "2.5": "3.3", "1.8": "2.5", "1.2": "1.8"}


def lpf_scope(code):
    match = re.search(r'(?:COMP|PORT)\s+"([^"]+)"', code)
    if match:
        return match.group(1)
    match = re.match(r"\s*BANK\s+(\d+)", code)
    return f"BANK {match.group(1)}" if match else ""


def lpf_sites(operator, code, free_balls=None, rng=None):
    sites = []
    if operator == "move-pin":
        match = re.match(r'\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"(\w+)"', code)
        if match and free_balls is not None:
            choices = sorted(free_balls.get(match.group(1), []))
            if choices:
                target = rng.choice(choices) if rng else choices[0]
                sites.append((match.start(1), match.end(1), target))
        elif match:
            sites.append((match.start(1), match.end(1), None))
    elif operator == "change-io-type":
        match = re.search(r"\bIO_TYPE=(\w+)", code)
        if match and match.group(1) in IO_TYPE_SWAP:
            sites.append((match.start(1), match.end(1), IO_TYPE_SWAP[match.group(1)]))
    elif operator == "change-vccio":
        match = re.match(r"\s*BANK\s+\d+\s+VCCIO\s+([\d.]+)", code)
        if match and match.group(1) in VCCIO_SWAP:
            sites.append((match.start(1), match.end(1), VCCIO_SWAP[match.group(1)]))
    elif operator == "change-frequency":
        match = re.match(r'\s*FREQUENCY\s+PORT\s+"[^"]+"\s+([\d.]+)\s+MHZ', code)
        if match:
            value = float(match.group(1))
            sites.append((match.start(1), match.end(1), f"{value * 1.25:g}"))
    return sites


# Shell lines of the flow

OPTION_VALUES = {
    "--spimode": ["fast-read", "dual-spi", "qspi"],
    "--freq": ["2.4", "4.8", "9.7", "19.4", "38.8", "62.0"],
    "--speed": ["6", "7", "8"],
}


def shell_commands(codes):
    """Tool name of every line that belongs to a command, with its continuations."""
    tools, current = [], None
    for code in codes:
        stripped = code.strip()
        if current is None and stripped and re.match(r"[\w-]+\s+--", stripped):
            current = stripped.split()[0]
        tools.append(current if stripped else None)
        if not stripped.endswith("\\"):
            current = None
    return tools


def shell_code_lines(text):
    return [line.split(" #", 1)[0].rstrip() if not line.lstrip().startswith("#") else ""
            for line in text.splitlines()]


def shell_sites(operator, code):
    sites = []
    words = list(re.finditer(r"\S+", code))
    for index, word in enumerate(words):
        if not word.group(0).startswith("--"):
            continue
        value = words[index + 1] if index + 1 < len(words) else None
        if value and (value.group(0).startswith("-") or value.group(0) == "\\"):
            value = None
        if operator == "drop-tool-option":
            end = value.end() if value else word.end()
            while end < len(code) and code[end] == " ":
                end += 1
            sites.append((word.start(), end, ""))
        elif operator == "change-tool-option" and value:
            text = value.group(0)
            choices = OPTION_VALUES.get(word.group(0))
            if choices and text in choices:
                replacement = choices[(choices.index(text) + 1) % len(choices)]
            elif re.fullmatch(r"0x[0-9a-fA-F]+", text):
                replacement = f"0x{int(text, 16) + 0x10000:0{len(text) - 2}x}"
            elif re.fullmatch(r"\d+", text):
                replacement = str(int(text) + 1)
            else:
                continue
            sites.append((value.start(), value.end(), replacement))
    return sites


# One view of a file for every operator

class SourceFile:
    def __init__(self, path, text):
        self.path = path
        self.kind = file_kind(path)
        self.lines = text.splitlines()
        if self.kind == "rtl":
            self.codes = code_lines(text)
        elif self.kind == "lpf":
            self.codes = [line.split("#", 1)[0].rstrip() for line in self.lines]
        else:
            self.codes = shell_code_lines(text)
        self.tools = shell_commands(self.codes) if self.kind == "shell" else None

    def scope(self, number):
        if self.kind == "rtl":
            return scope_of_line(self.codes, number)
        if self.kind == "lpf":
            return lpf_scope(self.codes[number])
        return self.tools[number] or ""

    def scope_lines(self, scope):
        """Line numbers that belong to the scope, or every line if the scope is gone."""
        numbers = []
        if self.kind == "rtl":
            for name, start, end in module_spans(self.codes):
                if name == scope:
                    numbers = list(range(start, end + 1))
        elif self.kind == "lpf":
            numbers = [n for n, code in enumerate(self.codes) if scope and lpf_scope(code) == scope]
        else:
            numbers = [n for n, tool in enumerate(self.tools) if tool == scope]
        return numbers or list(range(len(self.lines)))

    def sites(self, operator, number, free_balls=None, rng=None):
        if OPERATORS.get(operator) != self.kind or not self.codes[number].strip():
            return []
        if operator == "pll-divider":
            return pll_sites(self.codes, number)
        if self.kind == "rtl":
            return rtl_sites(operator, self.codes, number)
        if self.kind == "lpf":
            return lpf_sites(operator, self.codes[number], free_balls, rng)
        if self.tools[number] is None:
            return []
        return shell_sites(operator, self.codes[number])

    def unique(self, number):
        text = normalize(self.lines[number])
        return sum(1 for line in self.lines if normalize(line) == text) == 1


def apply_site(line, site):
    start, end, replacement = site
    return line[:start] + replacement + line[end:]


def changed_region(original, mutated, margin=12):
    """Text around the change, used to pick the same site on a rewritten line."""
    prefix = 0
    while prefix < min(len(original), len(mutated)) and original[prefix] == mutated[prefix]:
        prefix += 1
    suffix = 0
    while (suffix < min(len(original), len(mutated)) - prefix
           and original[-1 - suffix] == mutated[-1 - suffix]):
        suffix += 1
    return original[max(0, prefix - margin):len(original) - suffix + margin]


def similarity(first, second):
    return difflib.SequenceMatcher(None, first, second, autojunk=False).ratio()


def line_similarity(first, second):
    """Closeness of two lines by tokens or by characters, whichever is higher."""
    first, second = normalize(first), normalize(second)
    return max(similarity([t.text for t in tokenize(first)], [t.text for t in tokenize(second)]),
               similarity(first, second))


FUZZY_FLOOR = 0.6
FUZZY_LEAD = 0.1


class LocateError(Exception):
    pass


def locate(source, scope, operator, original):
    """Line number that carries the row's line today, and how it was found."""
    anchor = normalize(original)
    numbers = source.scope_lines(scope)
    exact = [n for n in numbers if normalize(source.lines[n]) == anchor]
    if len(exact) == 1:
        return exact[0], "exact"
    if len(exact) > 1:
        raise LocateError(f"{len(exact)} lines read exactly like the anchor")
    scored = sorted(((line_similarity(source.lines[n], original), n) for n in numbers
                     if source.sites(operator, n)), reverse=True)
    if not scored or scored[0][0] < FUZZY_FLOOR:
        best = f"{scored[0][0]:.2f}" if scored else "none"
        raise LocateError(f"no line close enough to the anchor (best {best})")
    if len(scored) > 1 and scored[0][0] - scored[1][0] < FUZZY_LEAD:
        raise LocateError(f"two lines equally close to the anchor ({scored[0][0]:.2f}, {scored[1][0]:.2f})")
    return scored[0][1], f"fuzzy {scored[0][0]:.2f}"


def mutate(source, number, operator, original, mutated):
    """The located line with the row's fault applied."""
    line = source.lines[number]
    if normalize(line) == normalize(original):
        indent = line[:len(line) - len(line.lstrip())]
        return indent + mutated.strip()
    wanted = changed_region(original.strip(), mutated.strip())
    target = mutated.strip()
    best = None
    for site in source.sites(operator, number):
        if site[2] is None:
            # move-pin keeps the ball it drew
            recorded = re.search(r'SITE\s+"(\w+)"', target)
            site = (site[0], site[1], recorded.group(1) if recorded else "")
        candidate = apply_site(line, site)
        score = similarity(changed_region(line.strip(), candidate.strip()), wanted)
        if best is None or score > best[0]:
            best = (score, candidate)
    if best is None:
        raise LocateError("the operator no longer applies to the located line")
    return best[1]


def read_source(root, path):
    return SourceFile(path, (Path(root) / path).read_text())
