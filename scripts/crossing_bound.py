#!/usr/bin/env python3
# Clock-crossing paths of a routed netlist against the documented crossings and their delay bounds
import argparse
import collections
import heapq
import json
import re
import sys

CLOCKS_DOC = 'doc/clocks_resets.rst'
LINK_DOC = 'rtl/link/README.rst'

# netlist clock net, name in the documents, document and table that give its frequency
DOMAINS = {
    'clk_core': ('clk_core', CLOCKS_DOC, 'Clocks'),
    'clk_reg': ('clk_reg', CLOCKS_DOC, 'Clocks'),
    'clk_sram': ('clk_sram', CLOCKS_DOC, 'Clocks'),
    'clk_sram_fwd': ('clk_sram_fwd', CLOCKS_DOC, 'Clocks'),
    'clk_capture_a': ('clk_capture_a', CLOCKS_DOC, 'Clocks'),
    'clk_capture_b': ('clk_capture_b', CLOCKS_DOC, 'Clocks'),
    'u_host_link.rx_word_clk': ('receive', LINK_DOC, 'Clock domains'),
    'u_host_link.tx_word_clk': ('transmit', LINK_DOC, 'Clock domains'),
    'u_mirror_link.rx_word_clk': ('receive', LINK_DOC, 'Clock domains'),
    'u_mirror_link.tx_word_clk': ('transmit', LINK_DOC, 'Clock domains'),
}
INPUT = 'input'
CLOCK_PINS = {'CLK', 'CLKA', 'CLKB', 'WCK'}
HELD_MARGIN = 1.0

# SRAM read capture, as in I/O timing budgets, SRAM read. A capture clock at phase
# steps 0 to FALLING_FROM - 1 of a cycle hands over on the next rising clk_sram edge
# and a later one on the falling edge after that. Both step counts are read from the
# RTL. CLOCK_SKEW covers the two clock trees, and PAD_SPREAD is the spread of the pad
# to capture flop delays that the read budget allows.
SRAM_IO = 'rtl/shell/wcd_sram_io.sv'
CLOCK_SKEW = 0.3
PAD_SPREAD = 2.54

# Each rule names a documented crossing and the kind of its paths. A path is
# matched on its clocks, the capture pin and the names and source files of its
# two ends. The first matching rule wins.
# A link rule also names its link, which sets the variants it must be found in.
Rule = collections.namedtuple('Rule', 'doc row kind launch capture to_match from_match pins bus link')


def rule(doc, row, kind, launch, capture, to_match=None, from_match=None, pins=None, bus=None):
    return Rule(doc, row, kind, launch, capture, to_match, from_match, pins, bus, 'host' if doc == LINK_DOC else None)


CORE, REG, SRAM = 'clk_core', 'clk_reg', 'clk_sram'
CAPTURE_A, CAPTURE_B = 'clk_capture_a', 'clk_capture_b'
RX, TX = 'u_host_link.rx_word_clk', 'u_host_link.tx_word_clk'
SYNC_BUS = r'((?:u_\w+\.)*u_\w+_sync)\.first'
LINK_BUS = r'(u_host_link\.endpoint\.[\w.]+)\.dst_meta'

RULES = [
    # SRAM controllers
    rule(CLOCKS_DOC, 'SRAM issue FIFO', 'gray', CORE, SRAM, r'u_sram_[ab]\.u_issue_write_sync\.first', bus=SYNC_BUS),
    rule(CLOCKS_DOC, 'SRAM issue FIFO', 'gray', SRAM, CORE, r'u_sram_[ab]\.u_issue_read_sync\.first', bus=SYNC_BUS),
    rule(CLOCKS_DOC, 'SRAM issue FIFO', 'ram', CORE, SRAM, r'u_sram_[ab]\.issue_mem'),
    rule(CLOCKS_DOC, 'SRAM response FIFO', 'gray', SRAM, CORE, r'u_sram_[ab]\.u_rsp_write_sync\.first', bus=SYNC_BUS),
    rule(CLOCKS_DOC, 'SRAM response FIFO', 'gray', CORE, SRAM, r'u_sram_[ab]\.u_rsp_read_sync\.first', bus=SYNC_BUS),
    rule(CLOCKS_DOC, 'SRAM response FIFO', 'ram', SRAM, CORE, r'u_sram_[ab]\.rsp_mem'),
    rule(CLOCKS_DOC, 'zeroing request and done', 'sync', CORE, SRAM, r'u_sram_[ab]\.u_zero_request_sync\.first'),
    rule(CLOCKS_DOC, 'zeroing request and done', 'sync', SRAM, CORE, r'u_sram_[ab]\.u_zero_flag_sync\.first'),

    # SRAM read capture
    rule(CLOCKS_DOC, 'SRAM read data pins', 'pins', INPUT, CAPTURE_A, r'u_sram_a\.u_io\.dq_pins',
         r'u_sram_a\.u_io\.gen_io_cells\.gen_dq\S*\.u_pad TRELLIS_IO'),
    rule(CLOCKS_DOC, 'SRAM read data pins', 'pins', INPUT, CAPTURE_B, r'u_sram_b\.u_io\.dq_pins',
         r'u_sram_b\.u_io\.gen_io_cells\.gen_dq\S*\.u_pad TRELLIS_IO'),
    rule(CLOCKS_DOC, 'SRAM read capture handover', 'rising', CAPTURE_A, SRAM, r'u_sram_a\.u_io\.rise_word',
         r'u_sram_a\.u_io\.dq_capture'),
    rule(CLOCKS_DOC, 'SRAM read capture handover', 'falling', CAPTURE_A, SRAM, r'u_sram_a\.u_io\.fall_half',
         r'u_sram_a\.u_io\.dq_capture'),
    rule(CLOCKS_DOC, 'SRAM read capture handover', 'rising', CAPTURE_B, SRAM, r'u_sram_b\.u_io\.rise_word',
         r'u_sram_b\.u_io\.dq_capture'),
    rule(CLOCKS_DOC, 'SRAM read capture handover', 'falling', CAPTURE_B, SRAM, r'u_sram_b\.u_io\.fall_half',
         r'u_sram_b\.u_io\.dq_capture'),

    # SRAM_PHASE
    rule(CLOCKS_DOC, 'SRAM_PHASE request', 'sync', REG, SRAM, r'u_clocks\.u_request\.u_req\.first'),
    rule(CLOCKS_DOC, 'SRAM_PHASE request', 'sync', SRAM, REG, r'u_clocks\.u_request\.u_ack\.first'),
    rule(CLOCKS_DOC, 'SRAM_PHASE request', 'held', REG, SRAM, r'wcd_cdc_hold\.sv', r'u_clocks\.u_request\.held'),
    rule(CLOCKS_DOC, 'SRAM_PHASE report', 'sync', SRAM, REG, r'u_clocks\.u_report\.u_req\.first'),
    rule(CLOCKS_DOC, 'SRAM_PHASE report', 'sync', REG, SRAM, r'u_clocks\.u_report\.u_ack\.first'),
    rule(CLOCKS_DOC, 'SRAM_PHASE report', 'held', SRAM, REG, r'wcd_cdc_hold\.sv', r'u_clocks\.u_report\.held'),

    # register bus
    rule(CLOCKS_DOC, 'register access', 'sync', REG, CORE, r'u_core_bridge\.u_request\.first'),
    rule(CLOCKS_DOC, 'register access', 'sync', CORE, REG, r'u_core_bridge\.u_answer\.first'),
    rule(CLOCKS_DOC, 'register access', 'held', REG, CORE, r'wcd_reg_bridge\.sv', r'wcd_reg_bridge\.sv'),
    rule(CLOCKS_DOC, 'register access', 'held', CORE, REG, r'wcd_reg_bridge\.sv', r'wcd_reg_bridge\.sv'),
    rule(CLOCKS_DOC, 'status and counters', 'sync', CORE, REG, r'u_status\.u_req\.first'),
    rule(CLOCKS_DOC, 'status and counters', 'sync', REG, CORE, r'u_status\.u_ack\.first'),
    rule(CLOCKS_DOC, 'status and counters', 'held', CORE, REG, r'wcd_cdc_hold\.sv', r'u_reg_bus\.u_status\.held'),
    rule(CLOCKS_DOC, 'MIRROR_TIMEOUT', 'sync', REG, CORE, r'u_timeout\.u_req\.first'),
    rule(CLOCKS_DOC, 'MIRROR_TIMEOUT', 'sync', CORE, REG, r'u_timeout\.u_ack\.first'),
    rule(CLOCKS_DOC, 'MIRROR_TIMEOUT', 'held', REG, CORE, r'wcd_cdc_hold\.sv', r'u_reg_bus\.u_timeout\.held'),
    rule(CLOCKS_DOC, 'host link soft resets', 'sync', REG, CORE, r'u_reg_bus\.u_link_soft\.first',
         r'u_reg_bus\.host_(?:rx|tx)_toggle'),
    rule(CLOCKS_DOC, 'mirror link soft resets', 'sync', REG, CORE, r'u_reg_bus\.u_link_soft\.first',
         r'u_reg_bus\.mirror_(?:rx|tx)_toggle'),

    # resets
    rule(CLOCKS_DOC, 'soft reset requests', 'reset', REG, CORE, r'wcd_reset_sync(_dual)?\.sv', r'wcd_resets\.sv', {'LSR'}),
    rule(CLOCKS_DOC, 'soft reset requests', 'reset', REG, SRAM, r'wcd_reset_sync(_dual)?\.sv', r'wcd_resets\.sv', {'LSR'}),
    rule(CLOCKS_DOC, 'reset seen', 'sync', CORE, REG, r'u_resets\.u_seen\.first'),
    rule(CLOCKS_DOC, 'reset seen', 'sync', SRAM, REG, r'u_resets\.u_seen\.first'),
    rule(CLOCKS_DOC, 'crossing resets', 'reset', None, None, r'wcd_reset_sync(_dual)?\.sv', r'wcd_reset_sync(_dual)?\.sv', {'LSR'}),
    rule(CLOCKS_DOC, 'crossing resets', 'sync', None, None, r'\.u_(?:a_in_b|b_in_a)\.first', r'wcd_reset_bridge\.sv'),

    # status inputs and pins
    rule(CLOCKS_DOC, 'PLL locks, link up, errors', 'sync', CORE, REG, r'u_reg_bus\.u_levels\.first'),
    rule(CLOCKS_DOC, 'PLL locks, link up, errors', 'input', INPUT, REG, r'u_reg_bus\.u_locks\.first', r'EHXPLLL'),
    rule(CLOCKS_DOC, '``ctrl_id`` strap', 'input', INPUT, CORE, r'u_strap_core\.first|strap_core', r'ctrl_id'),
    rule(CLOCKS_DOC, '``ctrl_id`` strap', 'input', INPUT, REG, r'u_strap_reg\.first|strap_reg', r'ctrl_id'),
    rule(CLOCKS_DOC, 'SPI pins', 'input', INPUT, REG, r'u_reg_bus\.u_spi\.u_sync\.first', r'spi_'),
    rule(LINK_DOC, '``rst_async``, all: board reset', 'input', INPUT, None, r'u_host_link\.', r'rst_n', {'LSR'}),
    rule(CLOCKS_DOC, 'board reset and PLL locks', 'input', INPUT, None,
         r'wcd_reset_sync(_dual)?\.sv', r'rst_n|EHXPLLL', {'LSR'}),

    # host link
    rule(LINK_DOC, 'receive, core: FIFO committed pointer (10 bits)', 'gray', RX, CORE,
         r'requests\.visible_crossing\.dst_meta', bus=LINK_BUS),
    rule(LINK_DOC, 'core, receive: FIFO read pointer (10 bits)', 'gray', CORE, RX,
         r'requests\.read_crossing\.dst_meta', bus=LINK_BUS),
    rule(LINK_DOC, 'core, receive: frames taken (12 bits)', 'gray', CORE, RX, r'taken_to_rx\.dst_meta', bus=LINK_BUS),
    rule(LINK_DOC, 'core, transmit: frames done (12 bits)', 'gray', CORE, TX,
         r'done_to_tx\.dst_meta', bus=LINK_BUS),
    rule(LINK_DOC, 'core, transmit: responses written (12 bits)', 'gray', CORE, TX,
         r'written_to_tx\.dst_meta', bus=LINK_BUS),
    rule(LINK_DOC, 'transmit, core: frames released (12 bits)', 'gray', TX, CORE,
         r'released_to_core\.dst_meta', bus=LINK_BUS),
    rule(LINK_DOC, 'receive, transmit: receiver report (64 bits)', 'sync', RX, TX, r'report_crossing\.request_meta'),
    rule(LINK_DOC, 'receive, transmit: receiver report (64 bits)', 'sync', TX, RX,
         r'report_crossing\.acknowledge_meta'),
    rule(LINK_DOC, 'receive, transmit: receiver report (64 bits)', 'held', RX, TX,
         r'wcd_link_mailbox\.sv', r'report_crossing\.held'),
    rule(LINK_DOC, 'receive, core: CRC error count (16 bits)', 'gray', RX, CORE,
         r'crc_errors_crossing\.dst_meta', bus=LINK_BUS),
    rule(LINK_DOC, 'transmit, core: NAK and replay counts (16 bits each)', 'gray', TX, CORE,
         r'(?:naks|replays)_crossing\.dst_meta', bus=LINK_BUS),
    rule(LINK_DOC, 'transmit, core: link up, peer restart, transmit active', 'sync', TX, CORE,
         r'endpoint\.(?:up_sync|tx_active_sync)\.meta'),
    rule(LINK_DOC, 'receive, core: receive in reset, link lost', 'sync', RX, CORE,
         r'endpoint\.(?:rx_reset_seen|rx_lost_sync)\.meta'),
    rule(LINK_DOC, 'receive, core: bit 2 of a word clock count', 'sync', RX, CORE, r'endpoint\.rx_beat_sync\.meta'),
    rule(LINK_DOC, 'receive, transmit: receive reset', 'reset', RX, TX, r'wcd_link_reset_sync\.sv', pins={'LSR'}),
    rule(LINK_DOC, 'core, transmit: hold, fresh', 'sync', CORE, TX, r'endpoint\.(?:hold_sync|fresh_sync)\.meta'),
    rule(LINK_DOC, 'core, transmit: boot epoch (16 bits)', 'sync', CORE, TX, r'endpoint\.epoch_sync\.meta'),
    rule(LINK_DOC, 'core, receive and transmit: resets', 'reset', CORE, RX, r'wcd_link_reset_sync\.sv', pins={'LSR'}),
    rule(LINK_DOC, 'core, receive and transmit: resets', 'reset', CORE, TX, r'wcd_link_reset_sync\.sv', pins={'LSR'}),
    rule(LINK_DOC, 'input, core: ``tx_pll_locked``', 'input', INPUT, CORE,
         r'endpoint\.tx_lock_sync\.meta', r'EHXPLLL'),
    rule(LINK_DOC, 'core, receive and transmit: STOP and divider reset of the gearing', 'static', CORE, RX,
         r'IOLOGIC', r'wcd_link_gddr_sync\.sv', {'LSR'}),
    rule(LINK_DOC, 'core, receive and transmit: STOP and divider reset of the gearing', 'static', CORE, TX,
         r'IOLOGIC', r'wcd_link_gddr_sync\.sv', {'LSR'}),
    rule(LINK_DOC, 'core, transmit (RAM): replay buffer entries', 'ram', CORE, TX, r'endpoint\.replay\.storage'),
    rule(LINK_DOC, 'receive, core (RAM): FIFO words', 'ram', RX, CORE, r'endpoint\.requests\.words\.storage'),
]

# The mirror link of D is the same endpoint on its own word clocks, so every host link
# rule has a mirror twin. It shares the documented row, which both links must satisfy.
MIRROR_RX, MIRROR_TX = 'u_mirror_link.rx_word_clk', 'u_mirror_link.tx_word_clk'
LINKS = ('host', 'mirror')
MIRROR_CLOCKS = {RX: MIRROR_RX, TX: MIRROR_TX}


def mirror_twin(item):
    def rename(text):
        return text.replace('u_host_link', 'u_mirror_link') if text else text
    return item._replace(link='mirror', launch=MIRROR_CLOCKS.get(item.launch, item.launch),
                         capture=MIRROR_CLOCKS.get(item.capture, item.capture),
                         to_match=rename(item.to_match), from_match=rename(item.from_match), bus=rename(item.bus))


RULES += [mirror_twin(item) for item in RULES if item.doc == LINK_DOC]

# words that the documented method of a crossing must contain for each kind of its paths
METHOD_WORDS = {
    'gray': ('gray',),
    'sync': ('two flops', 'toggle', 'handshake'),
    'held': ('held',),
    'reset': ('assert',),
    'static': ('static',),
    'ram': ('ram', 'read only after'),
    'input': ('two flops', 'as above', 'assert'),
    'pins': ('capture flops',),
    'rising': ('rising',),
    'falling': ('falling',),
}

# words that the documented bound of a crossing must contain for each kind
BOUND_WORDS = {
    'gray': ('skew',),
    'sync': ('one destination period',),
    'held': ('two destination periods less 1 ns',),
    'reset': ('one destination period',),
    'static': ('8 core periods',),
    'ram': ('none',),
    'input': ('none',),
    'pins': ('spread',),
    'rising': ('longest', 'shortest'),
    'falling': ('longest',),
}


class CheckError(Exception):
    pass


# document tables

def section_lines(path, title):
    lines = open(path).read().split('\n')
    for index, line in enumerate(lines[:-1]):
        underline = lines[index + 1]
        if line.strip() == title and re.fullmatch(r'([-=~^])\1+', underline.strip() or 'x'):
            body = []
            for later, text in enumerate(lines[index + 2:], index + 2):
                following = lines[later + 1] if later + 1 < len(lines) else ''
                if text.strip() and re.fullmatch(r'([-=~^])\1+', following.strip() or 'x') \
                        and len(following.strip()) >= len(text.strip()):
                    break
                body.append(text)
            return body
    raise CheckError(f'{path}: no section "{title}"')


def first_table(path, title, header=False):
    lines = section_lines(path, title)
    border = re.compile(r'=+( +=+)*\s*')
    starts = [index for index, line in enumerate(lines) if border.fullmatch(line)]
    if len(starts) < 3:
        raise CheckError(f'{path}: section "{title}" has no complete table')
    spans = [match.span() for match in re.finditer(r'=+', lines[starts[0]])]

    def cells(line):
        values = []
        for number, (begin, end) in enumerate(spans):
            stop = None if number == len(spans) - 1 else spans[number + 1][0]
            values.append(line[begin:stop].strip())
        return values

    rows = []
    for line in lines[starts[1] + 1:starts[2]]:
        if not line.strip():
            continue
        values = cells(line)
        if values[0] or not rows:
            rows.append(values)
        else:
            rows[-1] = [(old + ' ' + new).strip() for old, new in zip(rows[-1], values)]
    if header:
        return [' '.join(cells(line)[column] for line in lines[starts[0] + 1:starts[1]]).strip()
                for column in range(len(spans))], rows
    return rows


def frequency(text):
    match = re.search(r'([\d.]+)\s*MHz', text)
    if not match:
        raise CheckError(f'no frequency in "{text}"')
    return float(match.group(1))


def load_documents(clocks_doc, link_doc):
    paths = {CLOCKS_DOC: clocks_doc, LINK_DOC: link_doc}

    periods = {}
    for net, (name, doc, table) in DOMAINS.items():
        rows = [row for row in first_table(paths[doc], table) if row[0].strip('`') == name]
        if len(rows) != 1:
            raise CheckError(f'{paths[doc]}: clock {name} is not listed once in "{table}"')
        periods[net] = 1000.0 / frequency(rows[0][1])

    # crossing, method, variants and bound of every row, the link endpoint's rows
    # with the variants of each link
    crossings = {}
    names, rows = first_table(clocks_doc, 'Crossings', header=True)
    missing = {'Crossing', 'Method', 'Variants', 'Bound'} - set(names)
    if missing:
        raise CheckError(f'{clocks_doc}: table "Crossings" has no column {", ".join(sorted(missing))}')
    for row in rows:
        cell = dict(zip(names, row))
        if not cell['Variants']:
            raise CheckError(f'{clocks_doc}: crossing "{cell["Crossing"]}" has no variants')
        variants = set(re.findall(r'\b[SD]\b', cell['Variants']))
        crossings[(CLOCKS_DOC, cell['Crossing'])] = (cell['Method'], variants, cell['Bound'])
    link_variants = {}
    for link in LINKS:
        if (CLOCKS_DOC, f'{link} link') not in crossings:
            raise CheckError(f'{clocks_doc}: table "Crossings" has no row "{link} link"')
        link_variants[link] = crossings[(CLOCKS_DOC, f'{link} link')][1]
    for row in first_table(link_doc, 'Clock crossings'):
        crossings[(LINK_DOC, f'{row[0]}: {row[1]}')] = (row[2], None, None)
    return periods, crossings, link_variants


# routed netlist and its delays

def load_routed(path):
    module = json.load(open(path))['modules']['top']
    aliases = collections.defaultdict(list)
    for name, net in module['netnames'].items():
        for bit in net['bits']:
            if isinstance(bit, int):
                aliases[bit].append(name)
    drivers = {}
    for name, cell in module['cells'].items():
        for port, bits in cell['connections'].items():
            if cell.get('port_directions', {}).get(port) == 'output':
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, port)
    return module['cells'], aliases, drivers


def unescape(text):
    return re.sub(r'\\(.)', r'\1', text)


def pin_of(text):
    cell, pin = text.rsplit('/', 1)
    return unescape(cell), pin


def load_sdf(path):
    number = r'\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)'
    interconnect = re.compile(rf'\(INTERCONNECT (\S+) (\S+) {number} {number}\)')
    iopath = re.compile(rf'\(IOPATH (\S+) (\S+) {number} {number}\)')
    setuphold = re.compile(rf'\(SETUPHOLD \((?:pos|neg)edge (\w+)\) \((pos|neg)edge (\w+)\) {number} {number}\)')
    known = re.compile(r'\((DELAYFILE|SDFVERSION "3\.0"|DESIGN "\w+"|VENDOR "nextpnr"|PROGRAM "nextpnr"|'
                       r'DIVIDER /|TIMESCALE 1ps|CELL|DELAY|ABSOLUTE|TIMINGCHECK)\)?|\)+|'
                       r'\(CELLTYPE "\w+"\)')

    wires, arcs, checks, instances, unparsed = [], [], {}, {}, []
    instance = None
    celltype = None
    for number_of_line, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        match = interconnect.fullmatch(text)
        if match:
            values = [float(value) / 1000 for value in match.groups()[2:]]
            wires.append((pin_of(match[1]), pin_of(match[2]), min(values[0], values[3]), max(values[2], values[5])))
            continue
        match = iopath.fullmatch(text)
        if match and instance is not None:
            values = [float(value) / 1000 for value in match.groups()[2:]]
            arcs.append((instance, match[1], match[2], min(values[0], values[3]), max(values[2], values[5])))
            continue
        match = setuphold.fullmatch(text)
        if match and instance is not None:
            setup = max(float(match[6]), 0.0) / 1000
            hold = max(float(match[9]), 0.0) / 1000
            key = (instance, match[1])
            clock, edge, old_setup, old_hold = checks.get(key, (match[3], match[2], 0.0, 0.0))
            if (clock, edge) != (match[3], match[2]):
                unparsed.append(f'{path}:{number_of_line}: {instance}.{match[1]} checked against two clock edges')
            checks[key] = (match[3], match[2], max(old_setup, setup), max(old_hold, hold))
            continue
        match = re.fullmatch(r'\(INSTANCE ?(.*)\)', text)
        if match:
            instance = unescape(match[1])
            instances[instance] = celltype
            continue
        match = re.fullmatch(r'\(CELLTYPE "(\w+)"\)', text)
        if match:
            celltype = match[1]
            continue
        if known.fullmatch(text):
            continue
        unparsed.append(f'{path}:{number_of_line}: {text[:100]}')
    return wires, arcs, checks, instances, unparsed


# paths between clock domains

class Design:
    def __init__(self, routed, sdf):
        self.cells, self.aliases, self.drivers = load_routed(routed)
        wires, arcs, self.checks, instances, self.unparsed = load_sdf(sdf)

        instances.pop('', None)
        missing = set(self.cells) - set(instances)
        extra = set(instances) - set(self.cells)
        for name in sorted(missing)[:10]:
            self.unparsed.append(f'cell {name} of the routed netlist has no SDF entry')
        for name in sorted(extra)[:10]:
            self.unparsed.append(f'SDF instance {name} is not in the routed netlist')
        for name in sorted(set(self.cells) & set(instances)):
            if self.cells[name]['type'] != instances[name]:
                self.unparsed.append(f'cell {name} is {self.cells[name]["type"]} in the netlist '
                                     f'and {instances[name]} in the SDF')

        self.successors = collections.defaultdict(list)
        for source, sink, low, high in wires:
            self.successors[source].append((sink, low, high))
        self.launches = []
        for cell, start, end, low, high in arcs:
            if start in CLOCK_PINS:
                self.launches.append(((cell, end), self.clock_of(cell, start), low, high))
            elif start != 'CLKI':
                self.successors[(cell, start)].append(((cell, end), low, high))

        # pads and PLL lock outputs start the paths of the input synchronizers
        driven = {sink for sinks in self.successors.values() for sink, _, _ in sinks}
        for source in list(self.successors):
            cell_type = self.cells.get(source[0], {}).get('type')
            is_lock = cell_type == 'EHXPLLL' and source[1] == 'LOCK'
            if source not in driven and (cell_type == 'TRELLIS_IO' or is_lock):
                self.launches.append((source, INPUT, 0.0, 0.0))

        self.endpoints = {key: self.clock_of(key[0], clock) for key, (clock, _, _, _) in self.checks.items()}
        self.edges = {key: edge for key, (_, edge, _, _) in self.checks.items()}
        self.setup = {key: setup for key, (_, _, setup, _) in self.checks.items()}
        self.hold = {key: hold for key, (_, _, _, hold) in self.checks.items()}

    def clock_of(self, cell, pin):
        bits = self.cells.get(cell, {}).get('connections', {}).get(pin)
        if not bits or not isinstance(bits[0], int):
            self.unparsed.append(f'clock pin {cell}.{pin} is not connected')
            return None
        names = [name.replace('$glbnet$', '') for name in self.aliases.get(bits[0], [])]
        known = [canonical for canonical in map(clock_name, names) if canonical]
        if not known:
            self.unparsed.append(f'clock pin {cell}.{pin} is on {names[:1]}, which is no known clock')
            return None
        return known[0]

    def driver_of(self, cell, pin):
        bits = self.cells.get(cell, {}).get('connections', {}).get(pin, [])
        if len(bits) != 1 or not isinstance(bits[0], int) or bits[0] not in self.drivers:
            return None, None
        source = self.drivers[bits[0]][0]
        return source, self.cells[source]['type']

    def describe(self, cell):
        if cell not in self.cells:
            return cell
        data = self.cells[cell]
        words = [cell, data['type'], data.get('attributes', {}).get('src', '').split('|')[0]]
        for bit in data['connections'].get('Q', []):
            if isinstance(bit, int):
                words += self.aliases.get(bit, [])
        return ' '.join(words)

    def crossing_paths(self):
        order = self.topological_order()
        domains = sorted({domain for _, domain, _, _ in self.launches if domain} |
                         {domain for domain in self.endpoints.values() if domain})
        mask_of = {domain: 1 << index for index, domain in enumerate(domains)}
        self.mask_of = mask_of

        capture_mask = {}
        for node in reversed(order):
            mask = mask_of.get(self.endpoints.get(node), 0)
            for sink, _, _ in self.successors.get(node, ()):
                mask |= capture_mask.get(sink, 0)
            capture_mask[node] = mask
        position = {node: index for index, node in enumerate(order)}

        # Arrival times per launch, limited to the part of its cone that still
        # reaches a flop of another clock.
        paths = {}
        for start, domain, low, high in self.launches:
            if domain is None:
                continue
            other = ~mask_of[domain]
            if not capture_mask.get(start, 0) & other:
                continue
            arrival = {start: (low, high)}
            queue = [(position[start], start)]
            while queue:
                _, node = heapq.heappop(queue)
                early, late = arrival[node]
                capture = self.endpoints.get(node)
                if capture and capture != domain and node != start:
                    key = (start[0], node[0], node[1])
                    setup = self.setup.get(node, 0.0)
                    old = paths.get(key, (domain, capture, early, late, late + setup))
                    paths[key] = (domain, capture, min(early, old[2]), max(late, old[3]), max(late + setup, old[4]))
                    continue
                for sink, low_step, high_step in self.successors.get(node, ()):
                    if not capture_mask.get(sink, 0) & other:
                        continue
                    if sink in arrival:
                        old_early, old_late = arrival[sink]
                        arrival[sink] = (min(old_early, early + low_step), max(old_late, late + high_step))
                    else:
                        arrival[sink] = (early + low_step, late + high_step)
                        heapq.heappush(queue, (position[sink], sink))
        return paths, capture_mask

    def topological_order(self):
        incoming = collections.Counter()
        nodes = set(self.successors)
        for sinks in self.successors.values():
            for sink, _, _ in sinks:
                incoming[sink] += 1
                nodes.add(sink)
        order = [node for node in nodes if incoming[node] == 0]
        index = 0
        while index < len(order):
            for sink, _, _ in self.successors.get(order[index], ()):
                incoming[sink] -= 1
                if incoming[sink] == 0:
                    order.append(sink)
            index += 1
        if len(order) != len(nodes):
            raise CheckError(f'{len(nodes) - len(order)} pins lie on combinational loops')
        return order

    def rams(self, capture_mask):
        # RAMs written on one clock and read on another, with no path through them
        found = []
        for name, cell in self.cells.items():
            if cell['type'] == 'DP16KD':
                write = self.clock_of(name, 'CLKA')
                read = self.clock_of(name, 'CLKB')
                if write and read and write != read:
                    found.append((name, write, read))
            elif cell['type'] == 'TRELLIS_COMB' and cell['connections'].get('WCK'):
                write = self.clock_of(name, 'WCK')
                reach = capture_mask.get((name, 'F'), 0)
                for read, mask in self.mask_of.items():
                    if read != write and reach & mask:
                        found.append((name, write, read))
        return found


# classification and bounds

def matches(rule, launch_domain, capture_domain, pin, launch_text, capture_text):
    if rule.launch is not None and rule.launch != launch_domain:
        return False
    if rule.capture is not None and rule.capture != capture_domain:
        return False
    if rule.launch is None and launch_domain == INPUT:
        return False
    if rule.pins and pin not in rule.pins:
        return False
    if rule.to_match and not re.search(rule.to_match, capture_text):
        return False
    if rule.from_match and not re.search(rule.from_match, launch_text):
        return False
    # a link rule takes only paths that start or end inside its own link
    if rule.link and not any(f'u_{rule.link}_link.' in text for text in (launch_text, capture_text)):
        return False
    return True


def bound(kind, launch, capture, periods):
    if kind == 'gray':
        return min(periods[launch], periods[capture])
    if kind in ('sync', 'reset'):
        return periods[capture]
    if kind == 'held':
        return 2 * periods[capture] - HELD_MARGIN
    if kind == 'static':
        return 8 * periods[launch]
    if kind == 'pins':
        return PAD_SPREAD
    if kind in ('rising', 'falling'):
        return handover_bounds(kind, periods)[0]
    return None


def capture_steps(path=SRAM_IO):
    text = open(path).read()
    values = []
    for name in ('STEPS_PER_CYCLE', 'FALLING_FROM'):
        match = re.search(rf'localparam\s+int\s+{name}\s*=\s*(\d+)\s*;', text)
        if not match:
            raise CheckError(f'{path}: no localparam {name}')
        values.append(int(match[1]))
    return values


def handover_bounds(kind, periods):
    # Longest and shortest path allowed from a capture flop to its clk_sram flop.
    # The rising handover is worst at its last step for setup and at step 0, the
    # same edge, for hold. The falling one is worst at the last step of the cycle for
    # setup, and at its first step it still lies clear of the previous falling edge.
    steps, falling_from = capture_steps()
    period = periods[SRAM]
    step = period / steps
    if kind == 'rising':
        return period - (falling_from - 1) * step - CLOCK_SKEW, CLOCK_SKEW
    shortest = CLOCK_SKEW - (falling_from * step - period / 2)
    return 1.5 * period - (steps - 1) * step - CLOCK_SKEW, shortest if shortest > 0 else None


def clock_name(net):
    # a clock net of the list, also when the netlist places it one level deeper
    if net in DOMAINS:
        return net
    return next((name for name in DOMAINS if net.endswith('.' + name)), None)


def short(domain):
    if domain not in DOMAINS:
        return domain
    return ('mirror ' if domain.startswith('u_mirror_link.') else '') + DOMAINS[domain][0]


def check(args):
    failures = []
    periods, crossings, link_variants = load_documents(args.doc, args.link_doc)
    design = Design(args.routed, args.sdf)
    paths, capture_mask = design.crossing_paths()
    failures += design.unparsed

    # every rule must name a documented crossing whose method and bound fit the kind
    link_rows = {(CLOCKS_DOC, f'{link} link') for link in LINKS}
    for item in RULES:
        key = (item.doc, item.row)
        if key not in crossings:
            failures.append(f'crossing "{item.row}" is not in the list of {item.doc}')
            continue
        method, _, bound_text = crossings[key]
        if not any(word in method.lower() for word in METHOD_WORDS[item.kind]):
            failures.append(f'crossing "{item.row}": method "{method}" does not describe {item.kind} paths')
        if bound_text is not None and not all(word in bound_text.lower() for word in BOUND_WORDS[item.kind]):
            failures.append(f'crossing "{item.row}": bound "{bound_text}" does not give the bound of '
                            f'{item.kind} paths')
    for key in crossings:
        if key not in link_rows and not any((item.doc, item.row) == key for item in RULES):
            failures.append(f'documented crossing "{key[1]}" has no rule in {sys.argv[0]}')

    # classify every path
    groups = collections.defaultdict(list)
    described = {}
    unlisted = []
    for (start, end, pin), (launch, capture, early, arrival, late) in sorted(paths.items()):
        for cell in (start, end):
            if cell not in described:
                described[cell] = design.describe(cell)
        for index, item in enumerate(RULES):
            if item.kind == 'ram':
                continue
            if matches(item, launch, capture, pin, described[start], described[end]):
                bus = None
                if item.bus:
                    found = re.search(item.bus, described[end])
                    bus = found.group(1) if found else end
                groups[(index, launch, capture)].append((start, end, pin, early, late, bus, arrival))
                break
        else:
            unlisted.append((launch, capture, start, end, pin, late))
    for launch, capture, start, end, pin, late in unlisted:
        failures.append(f'path {short(launch)} -> {short(capture)} not in the list: '
                        f'{start} -> {end}.{pin} ({late:.3f} ns)')

    for name, write, read in design.rams(capture_mask):
        for index, item in enumerate(RULES):
            same_clocks = item.launch == write and item.capture == read
            if item.kind == 'ram' and same_clocks and re.search(item.to_match, name):
                groups[(index, write, read)].append((name, name, 'RAM', 0.0, 0.0, None, 0.0))
                break
        else:
            failures.append(f'RAM {name} is written on {short(write)} and read on {short(read)}, not in the list')

    # bounds, one table row per rule and clock pair, and one more for a shortest path
    table = []
    for (index, launch, capture), members in sorted(groups.items()):
        item = RULES[index]
        clocks = f'{short(launch)} > {short(capture)}'
        limit = None if item.kind in ('ram', 'input') else bound(item.kind, launch, capture, periods)
        worst = max(member[4] for member in members)
        value = worst
        measure = 'delay'
        if item.kind == 'gray':
            buses = collections.defaultdict(list)
            for member in members:
                buses[member[5]].append(member)
            value = max(max(m[6] for m in bus) - min(m[3] for m in bus) for bus in buses.values())
            measure = 'skew'
        if item.kind == 'pins':
            # The pads of a bank share one die and one corner, so the spread is taken at the slow corner
            value = max(m[6] for m in members) - min(m[6] for m in members)
            measure = 'spread'
        if item.kind == 'ram':
            worst = value = None
            measure = ''
        margin = None if limit is None or value is None else limit - value
        result = 'pass'
        if margin is not None and margin <= 0:
            result = 'FAIL'
            failures.append(f'crossing "{item.row}" {clocks}: {measure} {value:.3f} ns over the bound {limit:.3f} ns')
        # The first flop of a synchronizer must take its data straight from one flop of the
        # source domain. Logic in between can glitch and be captured mid-transition.
        if item.kind in ('sync', 'gray'):
            for start, end, pin in sorted({member[:3] for member in members}):
                if pin in ('LSR', 'CLK'):
                    continue
                source, source_type = design.driver_of(end, pin)
                if source != start or source_type != 'TRELLIS_FF':
                    result = 'FAIL'
                    failures.append(f'crossing "{item.row}": synchronizer flop {end}.{pin} is fed by '
                                    f'{source_type or "nothing"} {source}, not by a flop of {short(launch)}')
        # A handover bound holds only for the clk_sram edge it was derived for
        if item.kind in ('rising', 'falling'):
            edge = 'pos' if item.kind == 'rising' else 'neg'
            for start, end, pin in sorted({member[:3] for member in members}):
                if design.edges.get((end, pin)) != edge:
                    result = 'FAIL'
                    failures.append(f'crossing "{item.row}": {end}.{pin} is not taken on the {item.kind} '
                                    f'edge of {short(capture)}')
        name = f'{item.row} ({item.link} link)' if item.link else item.row
        table.append((name, clocks, item.kind, len(members), worst, measure, value, limit, margin, result))

        shortest_limit = handover_bounds(item.kind, periods)[1] if item.kind in ('rising', 'falling') else None
        if shortest_limit is not None:
            shortest = min(member[3] - design.hold.get((member[1], member[2]), 0.0) for member in members)
            margin = shortest - shortest_limit
            result = 'pass'
            if margin <= 0:
                result = 'FAIL'
                failures.append(f'crossing "{item.row}" {clocks}: shortest path {shortest:.3f} ns under '
                                f'the bound {shortest_limit:.3f} ns')
            table.append((name, clocks, item.kind, len(members), None, 'shortest', shortest, shortest_limit,
                          margin, result))

    # every documented crossing must be found in the variants it names, and only there,
    # and every link endpoint crossing on each link that the variant builds
    seen = {(RULES[index].doc, RULES[index].row, RULES[index].link) for index, _, _ in groups}
    for key, (method, variants, _) in sorted(crossings.items()):
        if key in link_rows:
            continue
        if key[0] == LINK_DOC:
            expected = {link: args.variant in link_variants[link] for link in LINKS}
        else:
            expected = {None: args.variant in variants}
        for link, wanted in expected.items():
            where = f' on the {link} link' if link else ''
            if wanted and key + (link,) not in seen:
                failures.append(f'documented crossing "{key[1]}" not found{where} in {args.variant}')
            if not wanted and key + (link,) in seen:
                failures.append(f'crossing "{key[1]}" found{where} in {args.variant}, which the list does not '
                                f'name for it')

    failures += cross_check(args.report, paths, periods, design, args.compared)
    return table, list(dict.fromkeys(failures))


def cross_check(report_path, paths, periods, design, args_compared):
    # nextpnr's own worst cross-domain paths and clock targets must agree with ours
    failures = []
    if not report_path:
        return failures
    report = json.load(open(report_path))
    for net, figures in report.get('fmax', {}).items():
        name = clock_name(net.replace('$glbnet$', ''))
        if name in periods and abs(1000.0 / figures['constraint'] - periods[name]) > 0.005 * periods[name]:
            failures.append(f'clock {name}: nextpnr constrains it to {figures["constraint"]:.3f} MHz, '
                            f'the documents give {1000.0 / periods[name]:.3f} MHz')
    # nextpnr starts asynchronous paths at pads only, not at PLL lock outputs, and
    # reports the two edges of a capturing clock apart
    worst = collections.defaultdict(float)
    for (start, end, pin), (launch, capture, _, _, late) in paths.items():
        if launch != INPUT or design.cells[start]['type'] == 'TRELLIS_IO':
            key = (launch, capture, design.edges.get((end, pin), 'pos'))
            worst[key] = max(worst[key], late)
    compared = 0
    for path in report.get('critical_paths', []):
        launch = re.sub(r'^(?:pos|neg)edge ', '', path['from']).replace('$glbnet$', '').replace('<async>', INPUT)
        edge = 'neg' if path['to'].startswith('negedge ') else 'pos'
        capture = re.sub(r'^(?:pos|neg)edge ', '', path['to']).replace('$glbnet$', '')
        launch = launch if launch == INPUT else clock_name(launch) or launch
        capture = clock_name(capture) or capture
        if launch == capture or launch not in list(DOMAINS) + [INPUT] or capture not in DOMAINS:
            continue
        total = sum(step['delay'] for step in path['path'])
        compared += 1
        ours = worst[(launch, capture, edge)]
        if abs(total - ours) > 0.005:
            failures.append(f'{launch} -> {edge}edge {capture}: nextpnr reports {total:.3f} ns as the worst path, '
                            f'the SDF gives {ours:.3f} ns')
    if compared == 0:
        failures.append(f'{report_path}: no cross-domain path to compare with')
    args_compared.append(compared)
    return failures


def number(value):
    return '' if value is None else f'{value:.3f}'


def main():
    parser = argparse.ArgumentParser(description='Check the clock crossings of a routed netlist.')
    parser.add_argument('--routed', required=True, help='routed JSON netlist from nextpnr')
    parser.add_argument('--sdf', required=True, help='SDF that nextpnr wrote from the same routed netlist')
    parser.add_argument('--report', help='nextpnr JSON report of the same run, for a cross-check')
    parser.add_argument('--variant', required=True, choices=['S', 'D'])
    parser.add_argument('--doc', default=CLOCKS_DOC)
    parser.add_argument('--link-doc', default=LINK_DOC)
    args = parser.parse_args()
    args.compared = []

    try:
        table, failures = check(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f'crossing check {args.variant}: FAIL, {error}')
        return 1

    header = ('Crossing', 'Clocks', 'Kind', 'Paths', 'Worst', 'Measure', 'Value', 'Bound', 'Margin', 'Result')
    rows = [header] + [(row[0], row[1], row[2], str(row[3]), number(row[4]), row[5], number(row[6]),
                        number(row[7]), number(row[8]), row[9]) for row in table]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    print(f'Clock crossings of variant {args.variant}, delays in ns')
    for row in rows:
        print('  '.join(cell.rjust(width) if 3 <= column <= 8 and column != 5 else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())

    if args.compared:
        print(f'worst paths of {args.compared[0]} clock pairs compared with the nextpnr report')
    for failure in failures:
        print(f'error: {failure}')
    paths = sum(row[3] for row in table if row[2] != 'ram')
    verdict = 'FAIL' if failures else 'PASS'
    print(f'crossing check {args.variant}: {verdict}, {len(table)} groups, {paths} paths, {len(failures)} errors')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
