#!/usr/bin/env python3
"""Cycle model of the solve engine's schedule, release 1.0.1 and release 1.1."""
import collections
import itertools
import os
import random
import sys

import mud_model


INF = 1 << 60

# A memory read returns this many cycles after it is accepted. Any other value breaks the
# release's measured counts, so make schedule-model fails, which shows that its check can fail.
READ_LATENCY = int(os.environ.get('SCHEDULE_READ_LATENCY', '3'))
EXTERNAL, VECTOR, OPERAND = 0, 1, 2
PRODUCTS, CAPTURE, EMIT, EXTRA = 1, 2, 3, 4


# Lane, timing only

class Job:
    __slots__ = ('count', 'first', 'down', 'dual', 'square_q', 'base_i', 'base_q', 'extra_q',
                 'extra_index', 'bias_source', 'bias_index', 'scale_source', 'scale_index',
                 'consume_bias', 'addend', 'capture_first', 'tag', 'clear', 'kind', 'operand_generation',
                 'bias_generation', 'vector_tag', 'external_ready', 'addend_ready', 'done_products', 'emitted', 'id',
                 'words_done', 'lane', 'hold', 'reads_done', 'square_i', 'terms_done', 'dispatched',
                 'info', 'captures_done', 'bias_first', 'capture_hold')

    def __init__(self, **fields):
        self.count = 0
        self.first = 0
        self.down = False
        self.dual = False
        self.square_q = False
        self.base_i = 0
        self.base_q = 16
        self.extra_q = False
        self.extra_index = 0
        self.bias_source = [EXTERNAL, EXTERNAL]
        self.bias_index = [0, 0]
        self.scale_source = [EXTERNAL, EXTERNAL]
        self.scale_index = [0, 0]
        self.consume_bias = False
        self.addend = False
        self.capture_first = False
        self.tag = None          # dict: dest, row, pivot_row, ...
        self.clear = False       # clear the lane's vector valid bits at dispatch
        self.kind = ''
        self.operand_generation = None
        self.bias_generation = None
        self.vector_tag = None
        self.external_ready = [INF, INF]
        self.addend_ready = INF
        self.done_products = INF
        self.emitted = [INF, INF]
        self.id = None
        self.words_done = -1
        self.lane = None
        self.hold = None
        self.reads_done = INF
        self.square_i = False
        self.terms_done = 0
        self.dispatched = INF
        self.info = None
        self.captures_done = INF
        self.bias_first = False
        self.capture_hold = None
        for k, v in fields.items():
            setattr(self, k, v)


class Slot:
    __slots__ = ('job', 'state', 'remaining', 'term', 'part', 'capture_step', 'emit_part',
                 'owned', 'part_last', 'born', 'phase')

    def __init__(self, job, owned, now):
        self.job = job
        self.remaining = job.count
        self.term = job.first
        self.part = 0
        self.capture_step = False
        self.emit_part = 0
        self.owned = owned
        self.part_last = [-INF, -INF]
        self.born = now
        self.phase = 'pre' if job.bias_first else None
        self.state = CAPTURE if (job.count == 0 or job.capture_first or job.bias_first) else PRODUCTS


class Lane:
    def __init__(self, index, contexts=1, part_emit=False):
        self.index = index
        self.contexts = contexts
        self.part_emit = part_emit
        self.vector_valid = [INF] * 16
        self.held_valid = [False, False]
        self.slots = []
        self.pipe = []          # issue cycles still in the pipeline
        self.issues = 0
        self.consume_now = None
        self.vector_tag = [None] * 16
        self.per_job_external = False
        self.on_issue = None

    # dispatch
    def free_accs(self):
        used = set()
        for s in self.slots:
            used.update(s.owned)
        return [a for a in range(2) if a not in used]

    def job_ready(self, dual=True):
        if not self.slots:
            return True
        if self.contexts == 1 or len(self.slots) >= self.contexts:
            return False
        if any(s.state in (PRODUCTS, EXTRA) for s in self.slots):
            return False
        if any(s.state == CAPTURE and s.job.capture_first and s.remaining != 0 for s in self.slots):
            return False
        if any(s.phase == 'pre' for s in self.slots):
            return False
        if any(s.job.extra_q and s.state != EMIT for s in self.slots):
            return False
        if any(s.job.extra_q and s.emit_part == 0 for s in self.slots):
            return False  # a pivot pair keeps the multiplier for its square
        return len(self.free_accs()) >= (2 if dual else 1)

    def idle(self):
        return not self.slots

    def accept(self, job, now):
        need = 2 if job.dual else 1
        owned = self.free_accs()[:need]
        if len(owned) < need:
            owned = list(range(need))
        if job.clear:
            self.vector_valid = [INF] * 16
            self.held_valid = [False, False]
        if job.count == 0:
            job.done_products = now
        job.lane = self.index
        job.dispatched = now
        self.slots.append(Slot(job, owned, now))

    # views
    def pipeline_busy(self, now):
        return any(now - t <= 3 for t in self.pipe)

    def emit_offer(self, now):
        """The slot offering a result this cycle (mac_lane: EMIT and pipeline empty)."""
        for s in self.slots:
            if s.state == EMIT:
                if s.job.hold is not None and not s.job.hold(now):
                    return None
                if self.part_emit:
                    last = s.part_last[s.emit_part] if s.job.dual else max(s.part_last)
                    if now - last <= 3:
                        return None
                elif self.contexts == 1:
                    if self.pipeline_busy(now):
                        return None
                else:
                    if now - max(s.part_last) <= 3:
                        return None
                return s
            if self.contexts == 1:
                return None
        return None

    # one cycle
    def cycle(self, now, operand_ready, result_taken, externals):
        """Advance one cycle.  operand_ready(index, now) tells whether an operand entry is
        readable.  result_taken: the slot whose result the result path took this cycle.
        externals: list of parts whose held bias was written at the end of this cycle."""
        def vector_ready(k, job):
            if self.vector_valid[k] > now:
                return False
            return job.vector_tag is None or self.vector_tag[k] == job.vector_tag
        used_port = False
        used_read = False
        issued = False
        self.consume_now = None
        # captures, oldest slot first, one read a cycle
        for s in self.slots:
            if s.state != CAPTURE:
                continue
            j = s.job
            src = j.scale_source[s.part] if s.capture_step else j.bias_source[s.part]
            index = j.scale_index[s.part] if s.capture_step else j.bias_index[s.part]
            takes_external = (not s.capture_step) and (src == EXTERNAL or j.addend)
            ready = (not takes_external) or self.held_valid[s.part]
            if takes_external and self.per_job_external:
                ready = (src != EXTERNAL or j.external_ready[s.part] <= now) and ((not j.addend) or j.addend_ready <= now)
            if src == OPERAND:
                ready = ready and operand_ready(index, now, j, 'scale' if s.capture_step else 'bias')
            if s.capture_step and j.capture_hold is not None:
                ready = ready and j.capture_hold(now)
            elif src == VECTOR:
                ready = ready and vector_ready(index & 15, j)
            if ready and s.phase == 'pre':
                # bias at job start, then products, then the scale
                used_port = True
                used_read = src in (OPERAND, VECTOR)
                if takes_external and not self.per_job_external:
                    self.held_valid[s.part] = False
                if src == VECTOR and j.consume_bias:
                    self.consume_now = index & 15
                if j.dual and s.part == 0:
                    s.part = 1
                else:
                    s.part = 0
                    s.phase = 'post'
                    s.capture_step = True
                    if s.remaining != 0:
                        s.state = PRODUCTS
                    elif j.scale_source[0] == EXTERNAL:
                        s.state = EMIT
                        s.emit_part = 0
                        j.reads_done = now
                break
            if ready and s.phase == 'post' and j.scale_source[s.part] == EXTERNAL:
                ready = True
            if ready:
                used_port = True
                used_read = src in (OPERAND, VECTOR)
                if takes_external and not self.per_job_external:
                    self.held_valid[s.part] = False
                if (not s.capture_step) and src == VECTOR and j.consume_bias:
                    self.consume_now = index & 15
                if (not s.capture_step) and j.scale_source[s.part] != EXTERNAL:
                    s.capture_step = True
                else:
                    s.capture_step = False
                    if j.dual and not j.extra_q and s.part == 0:
                        s.part = 1
                    elif j.capture_first and s.remaining != 0:
                        s.state = PRODUCTS
                        j.captures_done = now
                        s.part = 0
                    else:
                        s.state = EMIT
                        j.reads_done = now
                        j.captures_done = min(j.captures_done, now)
                        s.emit_part = s.part
                        if j.dual and not j.extra_q:
                            s.emit_part = 0
            if ready or self.contexts == 1:
                break  # one capture a cycle, oldest first
        # products of the issuing slot; a capture from a held register needs no read port
        if (not used_port) or (self.contexts > 1 and not used_read):
            for s in self.slots:
                if s.state not in (PRODUCTS, EXTRA):
                    continue
                j = s.job
                if s.state == EXTRA:
                    ready = vector_ready(j.extra_index, j)
                else:
                    square = j.square_q if s.part else j.square_i
                    ready = vector_ready(s.term, j)
                    if not square:
                        base = j.base_q if s.part else j.base_i
                        ready = ready and operand_ready((base + s.term) & 31, now, j, 'term')
                if ready:
                    issued = True
                    self.issues += 1
                    if self.on_issue:
                        self.on_issue(self, s, now)
                    self.pipe.append(now)
                    s.part_last[s.part] = now
                    if s.state == EXTRA:
                        s.state = CAPTURE
                        s.part = 1
                    elif j.dual and s.part == 0:
                        s.part = 1
                    else:
                        s.part = 0
                        s.term = (s.term - 1) & 15 if j.down else (s.term + 1) & 15
                        s.remaining -= 1
                        if s.remaining == 0:
                            j.done_products = now
                            s.state = EMIT if j.capture_first else CAPTURE
                            if j.bias_first:
                                s.capture_step = True
                                if j.scale_source[0] == EXTERNAL:
                                    s.state = EMIT
                                    j.reads_done = now
                            if j.capture_first:
                                j.reads_done = now
                            s.emit_part = 0
                break
        # the result path took a result
        if result_taken is not None:
            s = result_taken
            j = s.job
            j.emitted[s.emit_part] = now
            if j.dual and not j.extra_q and s.emit_part == 0:
                s.emit_part = 1
            elif j.extra_q and s.emit_part == 0:
                s.state = EXTRA
                s.part = 1
                s.emit_part = 1
            else:
                self.slots.remove(s)
        self.pipe = [t for t in self.pipe if now - t < 3]
        for p in externals:
            self.held_valid = [True, True]
        return issued



# Release engine, state by state as in its RTL

LANES = 8
QUEUE_DEPTH = 8
DEST_MEMORY, DEST_TRIANGLE, DEST_LANE, DEST_GATHER, DEST_PIVOT_PAIR, DEST_PIVOT, DEST_NONE = range(7)
ROUTE_VECTOR_WORD, ROUTE_VECTOR_COLUMN, ROUTE_OPERAND_ROW, ROUTE_OPERAND_VECTOR, ROUTE_EXTERNAL, ROUTE_EXTERNAL_HOLD, ROUTE_MATRIX_BIAS, ROUTE_VECTOR_DIAGONAL = range(8)
STEP_LOAD, STEP_DENSE_ROW, STEP_DENSE_COLUMN, STEP_FORWARD, STEP_BACKWARD, STEP_END = range(6)

# steady-state solve program (history >= 2): kind, has_destination, has_addend
PROGRAM = [(STEP_LOAD, 0, 0), (STEP_DENSE_ROW, 1, 0), (STEP_FORWARD, 1, 0), (STEP_BACKWARD, 0, 0), (STEP_DENSE_COLUMN, 1, 0),
           (STEP_BACKWARD, 0, 0), (STEP_DENSE_COLUMN, 1, 0), (STEP_DENSE_ROW, 1, 0), (STEP_BACKWARD, 1, 0), (STEP_DENSE_ROW, 1, 0),
           (STEP_LOAD, 0, 0), (STEP_DENSE_COLUMN, 1, 0), (STEP_FORWARD, 1, 0), (STEP_BACKWARD, 1, 1)]


class ReleaseEngine:
    def __init__(self, trace=False):
        self.lanes = [Lane(i) for i in range(LANES)]
        self.operands = [INF] * 32            # readable-from cycle of each operand entry
        self.queue = []                  # entries waiting for the operand write port
        self.returns = [None] * READ_LATENCY    # read return pipeline
        self.sticky = None
        self.stage_one = None
        self.stage_two = None
        self.pivot_pipe = [None, None, None]
        self.copier = None               # dict(lane, half, row, position)
        self.now = 0
        self.state = 'IDLE'
        self.row = self.column_base = self.column = self.lane_index = 0
        self.word_index = self.group = self.step_index = 0
        self.step = None
        self.solving = False
        self.lane_column = [0] * LANES
        self.lane_half = [0] * LANES
        self.half_row = [16, 16]
        self.lane_dispatched = [False] * LANES
        self.counts = {}
        self.trace = trace
        self.issues = 0
        self.taken_count = 0
        self.port_busy = 0
        self.operand_writes = 0

    # views
    def lane_row(self):
        return self.column_base + self.lane_index

    def panel_last(self):
        return min(self.column_base + LANES - 1, 15)

    def quiet(self):
        return (all(l.idle() for l in self.lanes) and all(l.emit_offer(self.now) is None for l in self.lanes)
                and self.stage_one is None and self.stage_two is None and not any(self.returns)
                and not self.queue and self.copier is None and not any(self.pivot_pipe)
                and not (self.stage_one and self.stage_one['pivot']))

    def half_busy(self):
        cholesky = self.state in ('F3_COLUMN_PREPARE', 'F3_COLUMN_FILL', 'F3_COLUMN_JOBS')
        h = (self.column if cholesky else self.row) & 1
        return any((not l.idle()) and self.lane_half[i] == h for i, l in enumerate(self.lanes))

    def half_free(self):
        return not self.half_busy() and not (self.copier is not None and self.copier['half'] == (self.column & 1))

    def queue_room(self):
        in_flight = sum(4 if r['route'] == ROUTE_OPERAND_ROW else 2 for r in self.returns if r and r['route'] in (ROUTE_OPERAND_ROW, ROUTE_OPERAND_VECTOR))
        return len(self.queue) + in_flight + 4 <= QUEUE_DEPTH

    # job fields
    def job_for(self, lane):
        s = self.state
        row, column = self.row, self.column
        if s == 'F1_ROW_JOBS':
            return Job(count=row, base_i=(row & 1) * 16, bias_source=[VECTOR, EXTERNAL], bias_index=[row, 0],
                       consume_bias=True, scale_source=[OPERAND, EXTERNAL], scale_index=[(row & 1) * 16 + row, 0],
                       tag=dict(dest=DEST_LANE, row=row & 15, prow=0), kind='Y')
        if s == 'F2_ROW_JOBS':
            return Job(count=16, base_i=(row & 1) * 16, tag=dict(dest=DEST_GATHER, row=row & 15, prow=0), kind='S')
        if s == 'F3_FIRST_PIVOT':
            return Job(count=0, tag=dict(dest=DEST_PIVOT, row=0, prow=0), kind='P0')
        if s == 'F3_COLUMN_JOBS':
            lane_row_now = self.lane_row()
            h = (column & 1) * 16
            j = Job(count=column, base_i=h, bias_source=[OPERAND, EXTERNAL], bias_index=[h + (lane_row_now & 15), 0],
                    scale_source=[OPERAND, EXTERNAL], scale_index=[h + column, h + column], kind='L')
            if lane_row_now == column + 1:
                j.dual = True
                j.square_q = True
                j.extra_q = True
                j.extra_index = column & 15
                j.tag = dict(dest=DEST_PIVOT_PAIR, row=column & 15, prow=lane_row_now & 15)
                j.scale_source = [OPERAND, EXTERNAL]
            else:
                j.tag = dict(dest=DEST_LANE, row=column & 15, prow=0)
            return j
        if s == 'S_WAVE_JOBS':
            return Job(count=16, dual=True, tag=dict(dest=DEST_MEMORY, row=(self.column_base + lane) & 15, prow=0),
                       kind='D')
        if s == 'S_ROW_WAIT':
            j = Job(dual=True, scale_source=[VECTOR, VECTOR], scale_index=[row, row], addend=bool(self.step['addend']),
                    capture_first=True, tag=dict(dest=DEST_TRIANGLE, row=row & 15, prow=0), clear=True, kind='T')
            if self.step['kind'] == STEP_FORWARD:
                j.count = row
            else:
                j.count = 15 - row
                j.first = 15
                j.down = True
            return j
        return None

    # one cycle
    def cycle(self):
        now = self.now
        st = self.state
        lanes = self.lanes
        self.counts[(self.solving, self.step_index if self.solving else self.factor_part(), st)] = \
            self.counts.get((self.solving, self.step_index if self.solving else self.factor_part(), st), 0) + 1

        # result path: take one lane result (sticky lane first, else lowest)
        offers = [l.emit_offer(now) for l in lanes]
        taken = None
        if self.sticky is not None and offers[self.sticky] is not None:
            taken = self.sticky
        else:
            for i in range(LANES):
                if offers[i] is not None:
                    taken = i
                    break
        taken_slot = offers[taken] if taken is not None else None

        # stage three of the result path (on stage-two registers)
        second = self.stage_two
        result_mem_write = False
        result_operand_write = None
        result_lane_write = None
        if second:
            d = second['tag']['dest']
            if d in (DEST_MEMORY, DEST_TRIANGLE) and second['part'] == 1 and self.solving and self.step and self.step['dest']:
                result_mem_write = True
            if d == DEST_GATHER and ((second['tag']['row'] & 3) == 3 or second['tag']['row'] == 15):
                result_mem_write = True
            if d == DEST_TRIANGLE:
                result_operand_write = second['part'] * 16 + second['tag']['row']
            if d in (DEST_LANE, DEST_PIVOT_PAIR):
                result_lane_write = (second['lane'], second['tag']['row'])
        # pivot unit output
        pivot_out = self.pivot_pipe[2]
        pivot_operand = None
        pivot_lane_write = None
        if pivot_out:
            prow = pivot_out['prow']
            pivot_lane_write = (pivot_out['lane'], prow)
            if self.half_row[prow & 1] == prow:
                pivot_operand = (prow & 1) * 16 + prow

        # sequencer outputs
        out = self.sequencer_outputs()

        # memory port: result writes, then sequencer writes, then reads
        read_accepted = write_accepted = False
        if result_mem_write:
            self.port_busy += 1
        elif out['write']:
            write_accepted = True
            self.port_busy += 1
        elif out['read'] is not None:
            read_accepted = True
            if out['read'].get('memory', True):
                self.port_busy += 1

        # returned reads
        r = self.returns[-1]
        word_writes = []      # (lane, word, mask, diag)
        entry_writes = {}     # lane -> entry (return routes)
        external_writes = set()
        pushes = []
        if r:
            route = r['route']
            for i in range(LANES):
                if not r['lanes'][i]:
                    continue
                if route == ROUTE_VECTOR_WORD:
                    word_writes.append((i, r['target'] & 3, r['mask']))
                elif route == ROUTE_VECTOR_DIAGONAL:
                    word_writes.append((i, r['target'] & 3, r['mask']))
                    external_writes.add(i)
                elif route == ROUTE_VECTOR_COLUMN:
                    if (self.lane_column[i] >> 2) == r['group']:
                        entry_writes[i] = r['target'] & 15
                elif route == ROUTE_EXTERNAL:
                    external_writes.add(i)
                elif route == ROUTE_MATRIX_BIAS:
                    if (self.lane_column[i] >> 2) == r['group']:
                        external_writes.add(i)
            if route == ROUTE_OPERAND_ROW:
                for e in range(4):
                    if r['mask'] >> e & 1:
                        pushes.append(r['half'] * 16 + ((r['target'] + e) & 15))
            elif route == ROUTE_OPERAND_VECTOR:
                pushes += [r['target'], 16 + r['target']]

        # copier
        copier_write = None
        if self.copier is not None and pivot_operand is None and result_operand_write is None:
            c = self.copier
            entry = (c['row'] + 1 + c['position']) & 15
            if lanes[c['lane']].vector_valid[entry] <= now:
                copier_write = c['half'] * 16 + entry
        # queue pop and operand write port (pivot, result, copier, queue)
        queue_pop = bool(self.queue) and pivot_operand is None and result_operand_write is None and copier_write is None
        operand_write = pivot_operand
        if operand_write is None:
            operand_write = result_operand_write
        if operand_write is None:
            operand_write = copier_write
        if operand_write is None and queue_pop:
            operand_write = self.queue[0]
        if operand_write is not None:
            self.operand_writes += 1

        # lanes
        operands = self.operands
        operand_ready = lambda index, t, job=None, role=None: operands[index] <= t
        external_by_lane = {i: [0] for i in external_writes}
        taken_part = taken_slot.emit_part if taken_slot is not None else None
        for i, l in enumerate(lanes):
            taken_here = taken_slot if taken == i else None
            if l.cycle(now, operand_ready, taken_here, []):
                self.issues += 1
        # dispatch, clears, writes (end of cycle)
        jobs = out['jobs']
        for i in range(LANES):
            if out['clear'][i]:
                lanes[i].vector_valid = [INF] * 16
                lanes[i].held_valid = [False, False]
        for i, job in jobs.items():
            lanes[i].accept(job, now)
        # consume of a bias read from the vector
        for i, l in enumerate(lanes):
            if l.consume_now is not None:
                l.vector_valid[l.consume_now] = INF
        for (i, w, mask) in word_writes:
            for e in range(4):
                if mask >> e & 1:
                    lanes[i].vector_valid[w * 4 + e] = now + 1
        for i, e in entry_writes.items():
            lanes[i].vector_valid[e] = now + 1
        if result_lane_write:
            lanes[result_lane_write[0]].vector_valid[result_lane_write[1]] = now + 1
        if pivot_lane_write:
            lanes[pivot_lane_write[0]].vector_valid[pivot_lane_write[1]] = now + 1
        for i in external_writes:
            lanes[i].held_valid = [True, True]
        # operand file clears and write
        if out['clear_low']:
            for k in range(16):
                operands[k] = INF
        if out['clear_high']:
            for k in range(16, 32):
                operands[k] = INF
        if operand_write is not None:
            operands[operand_write] = now + 1
        if queue_pop:
            self.queue.pop(0)
        self.queue += pushes
        # copier
        if out['copier_start'] is not None:
            self.copier = dict(lane=out['copier_start'], half=self.column & 1, row=self.column & 15, position=0)
        elif copier_write is not None and operand_write == copier_write and self.copier is not None:
            self.copier['position'] += 1
            if self.copier['position'] == 16:
                self.copier = None
        # read returns
        self.returns = [out['read'] if read_accepted else None] + self.returns[:-1]
        # result path registers
        pivot_in = None
        if self.stage_one and self.stage_one['pivot']:
            pivot_in = dict(lane=self.stage_one['lane'], prow=self.stage_one['tag']['prow'])
        self.pivot_pipe = [pivot_in, self.pivot_pipe[0], self.pivot_pipe[1]]
        self.stage_two = self.stage_one if (self.stage_one and not self.stage_one['pivot']) else None
        if taken is not None:
            s = taken_slot
            part = taken_part
            tag = s.job.tag
            self.taken_count += 1
            pivot = tag['dest'] == DEST_PIVOT or (tag['dest'] == DEST_PIVOT_PAIR and part == 1)
            self.stage_one = dict(lane=taken, part=part, tag=tag, pivot=pivot)
            self.sticky = taken if (part == 0 and tag['dest'] in (DEST_MEMORY, DEST_TRIANGLE)) else None
        else:
            self.stage_one = None
            self.sticky = None
        # lane bookkeeping of the sequencer
        self.sequencer_update(out, read_accepted, write_accepted, jobs)
        self.now += 1

    def factor_part(self):
        st = self.state
        order = ['F3_PANEL', 'F3_VECTOR_LOAD', 'F3_FIRST_PIVOT', 'F3_COLUMN_PREPARE', 'F3_COLUMN_FILL',
                 'F3_COLUMN_JOBS', 'F3_PANEL_END', 'F3_WRITE', 'F_DONE']
        if st in order:
            return 2
        if st.startswith('F2'):
            return 1
        return 0

    # sequencer outputs
    def sequencer_outputs(self):
        st = self.state
        lanes = self.lanes
        out = dict(read=None, write=False, jobs={}, clear=[False] * LANES, clear_low=False, clear_high=False,
                   copier_start=None)
        row, column = self.row, self.column

        def read(route, lanes_mask=None, target=0, mask=0xF, half=None, group=0, memory=True):
            out['read'] = dict(route=route, lanes=lanes_mask or [False] * LANES, target=target, mask=mask,
                               half=(row & 1) if half is None else half, group=group, memory=memory)

        if st == 'F1_WAVE' or st in ('F2_WAVE', 'F3_PANEL'):
            if self.quiet():
                out['clear'] = [True] * LANES
                out['clear_low'] = out['clear_high'] = True
        elif st == 'F1_COLUMN_LOAD':
            read(ROUTE_VECTOR_COLUMN, [True] * LANES, target=row & 15, group=self.group)
        elif st in ('F1_ROW_PREPARE', 'F2_ROW_PREPARE'):
            if not self.half_busy():
                out['clear_low'] = not (row & 1)
                out['clear_high'] = bool(row & 1)
        elif st == 'F1_ROW_LOAD':
            if self.queue_room():
                mask = sum(1 << e for e in range(4) if self.word_index * 4 + e <= row)
                read(ROUTE_OPERAND_ROW, target=self.word_index * 4, mask=mask)
        elif st in ('F1_ROW_JOBS', 'F2_ROW_JOBS', 'S_WAVE_JOBS'):
            for i in range(LANES):
                if st == 'F2_ROW_JOBS':
                    wanted = self.column_base + i <= row
                else:
                    wanted = self.column_base + i <= 15
                if lanes[i].job_ready() and not self.lane_dispatched[i] and wanted:
                    out['jobs'][i] = self.job_for(i)
        elif st in ('F3_COLUMN_JOBS', 'F3_FIRST_PIVOT'):
            i = self.lane_index
            if st == 'F3_COLUMN_JOBS':
                in_range = i < LANES and self.lane_row() <= self.panel_last()
            else:
                in_range = i == 0
            if in_range and lanes[i].job_ready():
                out['jobs'][i] = self.job_for(i)
        elif st == 'F1_WRITE':
            out['write'] = True
        elif st == 'F3_WRITE':
            out['write'] = self.transpose_needed()
        elif st == 'F2_VECTOR_LOAD':
            m = [False] * LANES
            m[self.lane_index] = True
            read(ROUTE_VECTOR_WORD, m, target=self.word_index)
        elif st == 'F2_ROW_LOAD':
            if self.queue_room():
                read(ROUTE_OPERAND_ROW, target=self.word_index * 4)
        elif st == 'F2_ROW_BIAS':
            read(ROUTE_MATRIX_BIAS, [self.column_base + i <= row for i in range(LANES)], group=self.group)
        elif st == 'F3_VECTOR_LOAD':
            m = [False] * LANES
            m[self.lane_index] = True
            lane_row_now = self.lane_row()
            mask = sum(1 << e for e in range(4) if self.word_index * 4 + e > lane_row_now)
            route = ROUTE_VECTOR_DIAGONAL if self.word_index == (lane_row_now >> 2) else ROUTE_VECTOR_WORD
            read(route, m, target=self.word_index, mask=mask)
        elif st == 'F3_COLUMN_PREPARE':
            if self.half_free():
                out['clear_low'] = not (column & 1)
                out['clear_high'] = bool(column & 1)
        elif st == 'F3_COLUMN_FILL':
            if column < self.column_base:
                if self.queue_room():
                    read(ROUTE_OPERAND_ROW, target=self.word_index * 4, half=column & 1)
            else:
                if self.copier is None:
                    out['copier_start'] = column - self.column_base
        elif st == 'S_STEP':
            k = PROGRAM[self.step_index][0] if self.step_index < len(PROGRAM) else STEP_END
            if self.quiet() and k in (STEP_LOAD, STEP_FORWARD, STEP_BACKWARD):
                out['clear_low'] = out['clear_high'] = True
        elif st == 'S_LOAD':
            if self.queue_room():
                read(ROUTE_OPERAND_VECTOR, target=row & 15)
        elif st == 'S_WAVE':
            if all(l.idle() for l in lanes):
                out['clear'] = [True] * LANES
        elif st == 'S_WAVE_BIAS':
            m = [False] * LANES
            m[self.lane_index] = True
            read(ROUTE_EXTERNAL, m)
        elif st == 'S_WAVE_ROW_LOAD':
            if self.lane_row() <= 15:
                m = [False] * LANES
                m[self.lane_index] = True
                read(ROUTE_VECTOR_WORD, m, target=self.word_index)
        elif st == 'S_WAVE_COLUMN_LOAD':
            read(ROUTE_VECTOR_COLUMN, [True] * LANES, target=row & 15, group=self.group)
        elif st == 'S_ROW_WAIT':
            i = self.lane_index
            if lanes[i].job_ready():
                out['clear'][i] = True
                out['jobs'][i] = self.job_for(i)
        elif st in ('S_ROW_BIAS', 'S_ROW_ADDEND'):
            m = [False] * LANES
            m[self.lane_index] = True
            route = ROUTE_EXTERNAL_HOLD if (st == 'S_ROW_BIAS' and self.step['addend']) else ROUTE_EXTERNAL
            read(route, m)
        elif st == 'S_ROW_LOAD':
            m = [False] * LANES
            m[self.lane_index] = True
            read(ROUTE_VECTOR_WORD, m, target=self.word_index)
        elif st == 'F1_ZERO':
            out['write'] = True
        return out

    def transpose_needed(self):
        row, w = self.row, self.word_index
        first_row, last_row = self.column_base, self.panel_last()
        return ((row >= first_row) and (w <= row >> 2)) or ((w * 4 >= first_row) and (w * 4 <= last_row) and (w > row >> 2))

    # sequencer state
    def sequencer_update(self, out, read_accepted, write_accepted, jobs):
        st = self.state
        lanes = self.lanes
        q = self.quiet_before if hasattr(self, 'quiet_before') else None
        # lane columns and halves
        if (st in ('F1_WAVE', 'F2_WAVE', 'F3_PANEL') and out['clear_low'] and out['clear'][0]) or \
                (st == 'S_WAVE' and out['clear'][0]):
            for i in range(LANES):
                self.lane_column[i] = (self.column_base + i) & 15
        if st == 'S_ROW_WAIT':
            self.lane_column[self.lane_index] = self.row & 15
        for i in jobs:
            self.lane_half[i] = (self.column & 1) if st == 'F3_COLUMN_JOBS' else (self.row & 1)
        if st == 'F3_PANEL':
            self.half_row = [16, 16]
        elif st == 'F3_COLUMN_PREPARE' and out['clear_low'] != out['clear_high']:
            self.half_row[self.column & 1] = self.column
        if st in ('F1_ROW_JOBS', 'F2_ROW_JOBS', 'S_WAVE_JOBS'):
            for i in jobs:
                self.lane_dispatched[i] = True
        else:
            self.lane_dispatched = [False] * LANES
        broadcast_complete = all(self.lane_dispatched[i] or (i in jobs) or not self.wanted(i) for i in range(LANES))

        row, column = self.row, self.column
        nxt = st
        quiet = out.get('_quiet')
        if st == 'IDLE':
            pass
        elif st == 'F_START':
            self.column_base = 0
            self.row = 0
            self.word_index = 0
            nxt = 'F1_WAVE'
        elif st == 'F1_WAVE':
            if out['clear'][0]:
                self.row = 0
                self.group = self.column_base >> 2
                nxt = 'F1_COLUMN_LOAD'
        elif st == 'F1_COLUMN_LOAD':
            if read_accepted:
                if self.group == self.panel_last() >> 2:
                    self.group = self.column_base >> 2
                    self.row += 1
                    if row == 15:
                        self.row = 0
                        nxt = 'F1_ROW_PREPARE'
                else:
                    self.group += 1
        elif st == 'F1_ROW_PREPARE':
            if not self.half_busy_before:
                self.word_index = 0
                nxt = 'F1_ROW_LOAD'
        elif st == 'F1_ROW_LOAD':
            if read_accepted:
                self.word_index += 1
                if self.word_index - 1 == row >> 2:
                    self.lane_index = 0
                    nxt = 'F1_ROW_JOBS'
        elif st == 'F1_ROW_JOBS':
            if broadcast_complete:
                self.lane_index = 0
                self.row += 1
                nxt = 'F1_DRAIN' if row == 15 else 'F1_ROW_PREPARE'
                self.word_index = 0
        elif st == 'F1_DRAIN':
            if self.quiet_now:
                self.lane_index = 0
                self.word_index = 0
                nxt = 'F1_WRITE'
        elif st == 'F1_WRITE':
            if write_accepted:
                self.word_index = (self.word_index + 1) & 3
                if self.word_index == 0:
                    self.lane_index += 1
                    if self.lane_row() > 15 or self.lane_index == LANES:
                        self.lane_index = 0
                        if self.column_base + LANES > 15:
                            self.column_base = 0
                            nxt = 'F2_WAVE'
                        else:
                            self.column_base += LANES
                            nxt = 'F1_WAVE'
        elif st == 'F2_WAVE':
            if out['clear'][0]:
                self.lane_index = 0
                self.word_index = 0
                nxt = 'F2_VECTOR_LOAD'
        elif st == 'F2_VECTOR_LOAD':
            if read_accepted:
                self.word_index = (self.word_index + 1) & 3
                if self.word_index == 0:
                    self.lane_index += 1
                    if self.lane_row() > 15 or self.lane_index == LANES:
                        self.lane_index = 0
                        self.row = self.column_base
                        nxt = 'F2_ROW_PREPARE'
        elif st == 'F2_ROW_PREPARE':
            if not self.half_busy_before:
                self.word_index = 0
                nxt = 'F2_ROW_LOAD'
        elif st == 'F2_ROW_LOAD':
            if read_accepted:
                self.word_index = (self.word_index + 1) & 3
                if self.word_index == 0:
                    self.lane_index = 0
                    nxt = 'F2_ROW_JOBS'
        elif st == 'F2_ROW_BIAS':
            if read_accepted:
                if self.group == self.panel_last() >> 2:
                    self.row += 1
                    if row == 15:
                        if self.column_base + LANES > 15:
                            self.column_base = 0
                            nxt = 'F3_PANEL'
                        else:
                            self.column_base += LANES
                            nxt = 'F2_WAVE'
                    else:
                        nxt = 'F2_ROW_PREPARE'
                else:
                    self.group += 1
        elif st == 'F2_ROW_JOBS':
            if broadcast_complete:
                self.lane_index = 0
                self.group = self.column_base >> 2
                nxt = 'F2_ROW_BIAS'
        elif st == 'F3_PANEL':
            if out['clear'][0]:
                self.lane_index = 0
                self.word_index = 0
                nxt = 'F3_VECTOR_LOAD'
        elif st == 'F3_VECTOR_LOAD':
            if read_accepted:
                self.word_index = (self.word_index + 1) & 3
                if self.word_index == 0:
                    self.lane_index += 1
                    if self.lane_row() > 15 or self.lane_index == LANES:
                        self.lane_index = 0
                        self.column = 0
                        nxt = 'F3_FIRST_PIVOT' if self.column_base == 0 else 'F3_COLUMN_PREPARE'
        elif st == 'F3_FIRST_PIVOT':
            if self.lane_ready0:
                nxt = 'F3_COLUMN_PREPARE'
        elif st == 'F3_COLUMN_PREPARE':
            if column == self.panel_last():
                nxt = 'F3_PANEL_END'
            elif self.half_free_before:
                self.word_index = 0
                nxt = 'F3_COLUMN_FILL'
        elif st == 'F3_COLUMN_FILL':
            if column >= self.column_base:
                if self.copier_busy_before is False:
                    self.lane_index = column + 1 - self.column_base
                    nxt = 'F3_COLUMN_JOBS'
            elif read_accepted:
                self.word_index = (self.word_index + 1) & 3
                if self.word_index == 0:
                    self.lane_index = 0
                    nxt = 'F3_COLUMN_JOBS'
        elif st == 'F3_COLUMN_JOBS':
            if self.lane_row() > self.panel_last() or self.lane_index == LANES:
                self.column += 1
                nxt = 'F3_COLUMN_PREPARE'
            elif self.lane_ready_current:
                self.lane_index += 1
        elif st == 'F3_PANEL_END':
            if self.quiet_now:
                self.lane_index = 0
                self.word_index = 0
                self.row = 0
                nxt = 'F3_WRITE'
        elif st == 'F3_WRITE':
            if write_accepted or not out['write']:
                self.word_index = (self.word_index + 1) & 3
                if self.word_index == 0:
                    self.row += 1
                    if row == self.panel_last():
                        if self.column_base + LANES > 15:
                            nxt = 'F_DONE'
                        else:
                            self.column_base += LANES
                            nxt = 'F3_PANEL'
        elif st == 'F_DONE':
            if self.quiet_now:
                nxt = 'IDLE'
                self.done = 'factor'
        elif st == 'S_START':
            nxt = 'S_STEP'
        elif st == 'S_STEP':
            if self.quiet_now:
                self.row = self.column_base = self.lane_index = self.word_index = 0
                if self.step_index == 14:
                    nxt = 'S_DONE'
                else:
                    k, dest, addend = PROGRAM[self.step_index]
                    self.step = dict(kind=k, dest=dest, addend=addend)
                    self.step_index += 1
                    if k == STEP_LOAD:
                        nxt = 'S_LOAD'
                    elif k in (STEP_DENSE_ROW, STEP_DENSE_COLUMN):
                        nxt = 'S_WAVE'
                    elif k == STEP_FORWARD:
                        nxt = 'S_ROW_WAIT'
                    elif k == STEP_BACKWARD:
                        self.row = 15
                        nxt = 'S_ROW_WAIT'
        elif st == 'S_LOAD':
            if read_accepted:
                self.row += 1
                if row == 15:
                    nxt = 'S_STEP'
        elif st == 'S_WAVE':
            if out['clear'][0]:
                nxt = 'S_WAVE_JOBS'
        elif st == 'S_WAVE_JOBS':
            if broadcast_complete:
                self.lane_index = self.word_index = self.row = 0
                self.group = self.column_base >> 2
                nxt = 'S_WAVE_ROW_LOAD' if self.step['kind'] == STEP_DENSE_ROW else 'S_WAVE_COLUMN_LOAD'
        elif st == 'S_WAVE_ROW_LOAD':
            if read_accepted or self.lane_row() > 15:
                self.lane_index += 1
                if self.lane_index == LANES:
                    self.lane_index = 0
                    self.word_index = (self.word_index + 1) & 3
                    if self.word_index == 0:
                        nxt = 'S_WAVE_BIAS'
        elif st == 'S_WAVE_COLUMN_LOAD':
            if read_accepted:
                if self.group == self.panel_last() >> 2:
                    self.group = self.column_base >> 2
                    self.row += 1
                    if row == 15:
                        self.row = 0
                        self.lane_index = 0
                        nxt = 'S_WAVE_BIAS'
                else:
                    self.group += 1
        elif st == 'S_WAVE_BIAS':
            if read_accepted:
                self.lane_index += 1
                if self.lane_index == LANES or self.lane_row() > 15:
                    self.lane_index = 0
                    if self.column_base + LANES > 15:
                        nxt = 'S_STEP'
                    else:
                        self.column_base += LANES
                        nxt = 'S_WAVE'
        elif st == 'S_ROW_WAIT':
            if self.lane_ready_current:
                self.word_index = 0 if self.step['kind'] == STEP_FORWARD else row >> 2
                nxt = 'S_ROW_BIAS'
        elif st == 'S_ROW_BIAS':
            if read_accepted:
                nxt = 'S_ROW_ADDEND' if self.step['addend'] else 'S_ROW_LOAD'
        elif st == 'S_ROW_ADDEND':
            if read_accepted:
                nxt = 'S_ROW_LOAD'
        elif st == 'S_ROW_LOAD':
            if read_accepted:
                self.word_index = (self.word_index + 1) & 3
        elif st == 'S_DONE':
            if self.quiet_now:
                self.solving = False
                nxt = 'IDLE'
                self.done = 'solve'
        # next row of a triangular step
        if st == 'S_ROW_LOAD' and read_accepted:
            last = (self.word_index - 1) & 3
            fwd = self.step['kind'] == STEP_FORWARD
            if (fwd and last == row >> 2) or ((not fwd) and last == 3):
                self.lane_index = 0 if self.lane_index + 1 == LANES else self.lane_index + 1
                if (fwd and row == 15) or ((not fwd) and row == 0):
                    nxt = 'S_STEP'
                else:
                    self.row = row + 1 if fwd else row - 1
                    nxt = 'S_ROW_WAIT'
        self.state = nxt

    def wanted(self, i):
        if self.state == 'F2_ROW_JOBS':
            return self.column_base + i <= self.row
        return self.column_base + i <= 15

    # runs
    def run_phase(self, kind, limit=20000):
        """Run one factorization ('factor') or solve ('solve') from IDLE to done."""
        assert self.state == 'IDLE'
        self.counts = {}
        self.done = None
        start = self.now
        if kind == 'factor':
            self.state = 'F_START'
            self.solving = False
        else:
            self.state = 'S_START'
            self.solving = True
            self.step_index = 0
        while self.done is None:
            # registered views that the RTL's next-state logic reads in the same cycle
            self.quiet_now = self.quiet()
            self.half_busy_before = self.half_busy()
            self.half_free_before = self.half_free()
            self.copier_busy_before = self.copier is not None
            self.lane_ready0 = self.lanes[0].job_ready()
            self.lane_ready_current = self.lane_index < LANES and self.lanes[self.lane_index].job_ready()
            self.cycle()
            if self.now - start > limit:
                raise RuntimeError(f'{kind} did not finish: state {self.state}')
        return self.now - start



PORT_MATRIX, PORT_VECTOR = 0, 1


# Release 1.1 engine: the same lanes and result path under a sequencer of streams

class Config:
    def __init__(self, **fields):
        self.contexts = 1
        self.part_emit = False
        self.bypass = False
        self.ports = 1
        self.queue_depth = 8
        self.one_dispatch = False
        for k, v in fields.items():
            setattr(self, k, v)


class Request:
    """What a stream asks for in one cycle."""
    __slots__ = ('kind', 'port', 'route', 'lanes', 'entries', 'jobs', 'on_return', 'copier', 'half',
                 'tag', 'granted')

    def __init__(self, kind, **fields):
        self.kind = kind          # 'read', 'write', 'dispatch', 'copier', 'wait'
        self.port = PORT_MATRIX
        self.route = None         # 'vector' (lane entries), 'queue' (operand entries), 'ext', None
        self.lanes = None         # {lane: [(entry, tag), ...]} for route 'vector'
        self.entries = None       # [(operand index, generation), ...] for route 'queue'
        self.jobs = None          # {lane: job} for dispatch; for route 'ext': [(job, field)]
        self.on_return = None
        self.copier = None
        self.half = None
        self.tag = None
        self.granted = False
        for k, v in fields.items():
            setattr(self, k, v)


class StreamEngine:
    def __init__(self, config):
        self.config = config
        self.lanes = [Lane(i, config.contexts, config.part_emit) for i in range(LANES)]
        for l in self.lanes:
            l.per_job_external = True
            l.on_issue = self._on_issue
        self.operand_time = [INF] * 32
        self.operand_generation = [None] * 32
        self.queue = []
        self.returns = [[] for _ in range(READ_LATENCY)]       # returns in flight, up to one a port a stage
        self.sticky = None
        self.stage_one = None
        self.stage_two = None
        self.pivot_pipe = [None, None, None]
        self.copier = None
        self.half_open = [None, None]  # pivot row a half is open to (pivot written straight in)
        self.row_slot = {}             # broadcast row -> (offset, generation) while open
        self.now = 0
        self.streams = []
        self.issues = 0
        self.taken_count = 0
        self.port_use = [0, 0]
        self.operand_writes = 0
        self.marks = {}
        self.job_count = 0
        self.trace = None
        self.rotate_prefix = None
        self.hold_lane = None
        self.hold_waits = 0
        self.reload_faults = 0
        self.generation_bit = None
        self.generation_faults = 0
        self.order_faults = 0
        self.vector_run = self.longest_vector_run = 0

    @staticmethod
    def _on_issue(lane, slot, now):
        j = slot.job
        last_part = (not j.dual) or slot.part == 1 or (j.square_q and False)
        if slot.state == PRODUCTS and (not j.dual or slot.part == 1):
            j.words_done = max(j.words_done, 0)
            j.terms_done = getattr(j, 'terms_done', 0) + 1

    # views for streams
    def operand_ready(self, index, now, job=None, role=None):
        if self.operand_time[index] > now:
            return False
        if job is None:
            return True
        gen = job.bias_generation if (role == 'bias' and job.bias_generation is not None) else job.operand_generation
        held = self.operand_generation[index]
        if gen is None or held == gen:
            return True
        # The RTL keeps one generation bit an entry, and in the factorization none beyond the
        # clear of a half. A value that those would pass, though the exact label differs, is a fault.
        if self.generation_bit is None or self.generation_bit.get(held, -1) == self.generation_bit.get(gen, -2):
            self.generation_faults += 1
        return False

    def new_job(self, **fields):
        j = Job(**fields)
        self.job_count += 1
        j.id = self.job_count
        return j

    def add_stream(self, generator, name=''):
        self.streams.append([generator, name, None])

    def mark(self, name):
        self.marks.setdefault(name, self.now)

    # one cycle
    def cycle(self):
        now = self.now
        config = self.config
        lanes = self.lanes
        # result path take: pivot slots first, then the sticky lane, then the lowest lane
        offers = [l.emit_offer(now) for l in lanes]
        # The part I of a dual result waits in the last stage's one hold register for its part Q,
        # so no other lane's part I is taken until that part Q has been.
        for i in range(LANES):
            s = offers[i]
            if (s is not None and self.hold_lane is not None and i != self.hold_lane and s.job.dual
                    and not s.job.extra_q and s.emit_part == 0):
                offers[i] = None
                self.hold_waits += 1
        taken = None
        for i in range(LANES):
            s = offers[i]
            if s is not None and (s.job.tag['dest'] in (DEST_PIVOT, DEST_PIVOT_PAIR) or s.job.tag.get('pivot_slot')):
                taken = i
                break
        if taken is None and self.sticky is not None and offers[self.sticky] is not None:
            taken = self.sticky
        if taken is None:
            for i in range(LANES):
                if offers[i] is not None:
                    taken = i
                    break
        taken_slot = offers[taken] if taken is not None else None
        taken_part = taken_slot.emit_part if taken_slot is not None else None

        # stage three
        second = self.stage_two
        result_mem = None
        result_operand = None
        result_lane = None
        if second:
            tag = second['tag']
            d = tag['dest']
            if tag.get('mem') is not None:
                if second['dual']:
                    if second['part'] == 1:
                        result_mem = tag['mem']
                elif tag.get('mem_when') is None or tag['mem_when'](second):
                    result_mem = tag['mem']
            if d == DEST_TRIANGLE:
                result_operand = (tag['base'][second['part']] + tag['row'], tag['gen'])
            if tag.get('operand_also') is not None:
                key, entry = tag['operand_also']
                if key in self.row_slot:
                    offset, g = self.row_slot[key]
                    result_operand = ((offset + entry) & 31, g)
                    tag['opf_written'] = now
            if d in (DEST_LANE, DEST_PIVOT_PAIR):
                result_lane = (second['lane'], tag['row'], tag.get('vtag'), d == DEST_PIVOT_PAIR)
            if tag.get('on_result'):
                tag['on_result'](second, now)
        pivot_out = self.pivot_pipe[2]
        pivot_operand = None
        pivot_lane = None
        if pivot_out:
            pivot_lane = (pivot_out['lane'], pivot_out['prow'])
            key = pivot_out.get('slot_key')
            if key is not None and key in self.row_slot:
                offset, g = self.row_slot[key]
                pivot_operand = ((offset + pivot_out['prow']) & 31, g)
            elif key is None and pivot_out['half'] is not None and self.half_open[pivot_out['half']] == pivot_out['prow']:
                pivot_operand = (pivot_out['half'] * 16 + pivot_out['prow'], pivot_out['gen'])
            if pivot_out.get('on_pivot'):
                pivot_out['on_pivot'](now)

        # memory ports: result-path writes first
        port_busy = [False, False]
        if result_mem is not None:
            port_busy[result_mem if config.ports == 2 else 0] = True
            self.port_use[result_mem if config.ports == 2 else 0] += 1

        # streams
        dispatched = {}
        copier_req = None
        accepted_reads = []
        clears = []
        order = list(self.streams)
        if self.rotate_prefix:
            index = [k for k, st in enumerate(order) if st[1].startswith(self.rotate_prefix)]
            if index:
                rotated = [order[k] for k in index]
                r = now % len(rotated)
                rotated = rotated[r:] + rotated[:r]
                for k, st in zip(index, rotated):
                    order[k] = st
        for st in order:
            if st not in self.streams:
                continue
            generator, name, pending = st
            try:
                request = pending if pending is not None else next(generator)
            except StopIteration:
                self.streams.remove(st)
                continue
            while True:
                if request is None:
                    st[2] = None
                    break
                k = request.kind
                ready = False
                if k in ('read', 'write'):
                    p = request.port if config.ports == 2 else 0
                    if not port_busy[p]:
                        port_busy[p] = True
                        self.port_use[p] += 1
                        ready = True
                        if k == 'read':
                            accepted_reads.append(request)
                elif k == 'dispatch':
                    one = config.one_dispatch and dispatched and set(dispatched) - set(request.jobs)
                    if (not one) and all(i not in dispatched and lanes[i].job_ready(j.dual) for i, j in request.jobs.items()):
                        for i, j in request.jobs.items():
                            dispatched[i] = j
                        ready = True
                elif k == 'copier':
                    if self.copier is None and copier_req is None:
                        copier_req = request
                        ready = True
                elif k == 'clear':
                    clears.append(request)
                    ready = True
                if ready:
                    request.granted = True
                    try:
                        request = generator.send(True)
                    except StopIteration:
                        self.streams.remove(st)
                        request = None
                        break
                    if request is not None and request.kind in ('read', 'write', 'copier'):
                        st[2] = request   # one access of a kind a cycle: the next one waits
                        break
                    if request is not None and request.kind == 'dispatch' and any(i in dispatched for i in request.jobs):
                        st[2] = request
                        break
                    continue
                st[2] = request
                break

        if port_busy[PORT_VECTOR] and config.ports == 2:
            self.vector_run += 1
            self.longest_vector_run = max(self.longest_vector_run, self.vector_run)
        else:
            self.vector_run = 0

        # returns (three cycles after the accept)
        vector_writes = []
        external_marks = []
        pushes = []
        for r in self.returns[-1]:
            if r.route == 'vector':
                for i, entries_now in r.lanes.items():
                    for (e, word_tag) in entries_now:
                        vector_writes.append((i, e, word_tag))
            elif r.route == 'queue':
                pushes += r.entries
            elif r.route == 'ext':
                external_marks += r.jobs
            if r.on_return:
                r.on_return(now)

        # copier, queue, operand write port
        copier_write = None
        if self.copier is not None and pivot_operand is None and result_operand is None:
            c = self.copier
            if c['position'] < len(c['entries']):
                e = c['entries'][c['position']]
                copied_lane = lanes[c['lane']]
                ready = copied_lane.vector_valid[e] <= now
                if ready and c.get('need_tag') is not None and e != c.get('pivot_entry'):
                    ready = copied_lane.vector_tag[e] == c['need_tag']
                if ready:
                    base = c['base'] if c.get('base') is not None else c['half'] * 16
                    copier_write = ((base + e) & 31, c['gen'])
        queue_pop = bool(self.queue) and pivot_operand is None and result_operand is None and copier_write is None
        operand_write = pivot_operand or result_operand or copier_write or (self.queue[0] if queue_pop else None)
        if operand_write is not None:
            self.operand_writes += 1

        # bypass: a result-path write is seen by the lanes in the cycle of the write
        if config.bypass:
            if operand_write is not None and operand_write is result_operand:
                self.operand_time[operand_write[0]] = now
                self.operand_generation[operand_write[0]] = operand_write[1]
            if result_lane and not result_lane[3] and not second['tag'].get('pivot_slot'):
                i, entry, word_tag, pair = result_lane
                lanes[i].vector_valid[entry] = now
                if word_tag is not None:
                    lanes[i].vector_tag[entry] = word_tag
        # lanes
        for i, l in enumerate(lanes):
            if l.cycle(now, self.operand_ready, taken_slot if taken == i else None, []):
                self.issues += 1

        # end of cycle: clears, dispatches, writes
        for request in clears:
            for h in request.half:
                for k in range(16):
                    if self.operand_time[h * 16 + k] < INF:
                        self.operand_time[h * 16 + k] = INF
                if request.tag is not None:
                    self.half_open[h] = request.tag
        for i, j in dispatched.items():
            lanes[i].accept(j, now)
        for i, l in enumerate(lanes):
            if l.consume_now is not None:
                l.vector_valid[l.consume_now] = INF
        for (i, e, word_tag) in vector_writes:
            self.reload_faults += self.entry_pending(i, e)
            lanes[i].vector_valid[e] = now + 1
            lanes[i].vector_tag[e] = word_tag
        for (job, part) in external_marks:
            if part == 'addend':
                job.addend_ready = now + 1
            else:
                job.external_ready[part] = now + 1
        wb = 0 if config.bypass else 1
        if result_lane:
            i, e, word_tag, pair = result_lane
            lanes[i].vector_valid[e] = now + (1 if pair else wb)
            if word_tag is not None:
                lanes[i].vector_tag[e] = word_tag
        if pivot_lane:
            lanes[pivot_lane[0]].vector_valid[pivot_lane[1]] = now + 1
        if operand_write is not None:
            index, g = operand_write
            bypassed = config.bypass and operand_write is result_operand
            self.operand_time[index] = now + (0 if bypassed else 1)
            self.operand_generation[index] = g
        if queue_pop:
            self.queue.pop(0)
        self.queue += pushes
        if copier_req is not None:
            c = copier_req.copier
            self.copier = dict(c, position=0)
        elif copier_write is not None and operand_write is copier_write:
            self.copier['position'] += 1
            if self.copier['position'] >= len(self.copier['entries']):
                self.copier = None
        self.returns = [accepted_reads] + self.returns[:-1]
        # result path registers
        pivot_in = None
        if self.stage_one and self.stage_one['pivot']:
            t = self.stage_one['tag']
            pivot_in = dict(lane=self.stage_one['lane'], prow=t['prow'], half=t.get('pivot_half'), gen=t.get('pivot_gen'),
                       on_pivot=t.get('on_pivot'), slot_key=t.get('slot_key'))
        self.pivot_pipe = [pivot_in, self.pivot_pipe[0], self.pivot_pipe[1]]
        self.stage_two = self.stage_one if (self.stage_one and not self.stage_one['pivot']) else None
        if taken is not None:
            tag = taken_slot.job.tag
            self.taken_count += 1
            pivot = tag['dest'] == DEST_PIVOT or (tag['dest'] == DEST_PIVOT_PAIR and taken_part == 1)
            self.stage_one = dict(lane=taken, part=taken_part, tag=tag, pivot=pivot, dual=taken_slot.job.dual,
                               job=taken_slot.job)
            self.sticky = taken if (taken_part == 0 and taken_slot.job.dual and not taken_slot.job.extra_q) else None
            if taken_slot.job.dual and not taken_slot.job.extra_q:
                if taken_part == 0:
                    assert self.hold_lane is None, 'part I taken over a held part I'
                    self.hold_lane = taken
                else:
                    assert self.hold_lane == taken, 'part Q without its part I'
                    self.hold_lane = None
            if tag['dest'] in (DEST_PIVOT, DEST_PIVOT_PAIR) or tag.get('pivot_slot'):
                assert self.hold_lane is None, 'pivot slot between the parts of a dual result'
        else:
            self.stage_one = None
            self.sticky = None
        if self.trace is not None:
            self.trace(self, now, taken, operand_write, accepted_reads)
        self.now += 1

    def entry_pending(self, lane, entry):
        """A load into a lane's vector entry that a job still writes in place, or that the copier
        has still to read, would be lost or copied wrong."""
        in_place = (DEST_LANE, DEST_PIVOT_PAIR)
        for s in self.lanes[lane].slots:
            # a job that has still to take its bias from the entry is waiting for this load
            if s.job.tag['dest'] in in_place and s.job.tag['row'] == entry and s.phase != 'pre':
                return 1
        for stage in (self.stage_one, self.stage_two):
            if stage and stage['lane'] == lane and stage['tag']['dest'] in in_place and stage['tag']['row'] == entry:
                return 1
        for stage in self.pivot_pipe:
            if stage and stage['lane'] == lane and stage['prow'] == entry:
                return 1
        c = self.copier
        if c is not None and c['lane'] == lane and entry in c['entries'][c['position']:]:
            return 1
        return 0

    def quiet(self):
        return (all(l.idle() for l in self.lanes) and self.stage_one is None and self.stage_two is None
                and not any(self.returns) and not self.queue and self.copier is None and not any(self.pivot_pipe))

    def run(self, limit=30000):
        start = self.now
        while self.streams or not self.quiet():
            self.cycle()
            if self.now - start > limit:
                names = [s[1] for s in self.streams]
                raise RuntimeError(f'did not finish; streams {names}')
        return self.now - start


# stream requests
def wait(condition):
    while not condition():
        yield None


def read(port, route, **fields):
    request = Request('read', port=port, route=route, **fields)
    while True:
        g = yield request
        if g:
            return request


def write(port):
    request = Request('write', port=port)
    while True:
        g = yield request
        if g:
            return request


def dispatch(jobs):
    request = Request('dispatch', jobs=jobs)
    while True:
        g = yield request
        if g:
            return request



Q_ROOM = 4


def queue_room(e, n=4):
    inflight = sum(len(q.entries) for stage in e.returns for q in stage if q.route == 'queue')
    return len(e.queue) + inflight + n <= e.config.queue_depth


def done(job, now):
    """A job has made all its operand-file reads (products and captures)."""
    return job.reads_done < now


def emitted(job, now, part=0, delay=3):
    """The job's result of `part` has been written (taken + 3)."""
    return job.emitted[part] + delay <= now


def run_streams(e, streams):
    for s, name in streams:
        e.add_stream(s, name)


# factorization
class Halves:
    """Operand-file halves for broadcast rows, taken in turn in program order. A half is
    reused once every job that reads the row held there has made its reads."""

    def __init__(self, e):
        self.e = e
        self.count = 0
        self.owner = [None] * 32
        self.next_ticket = 0

    def alloc(self, readers, ticket):
        e = self.e
        yield from wait(lambda: self.next_ticket == ticket)
        offset = 16 * (self.count & 1)
        entries = range(offset, offset + 16)
        self.count += 1
        previous = [self.owner[k] for k in entries if self.owner[k] is not None]
        yield from wait(lambda: all(done(j, e.now) for readers_before in previous for j in readers_before))
        for k in entries:
            self.owner[k] = readers
            e.operand_time[k] = INF
        self.next_ticket += 1
        return offset


def factorization(e, options):
    """The factorization of one set. Options: y_gather (Y results go to memory as they come,
    with no write-back phase) and early_reload (lanes are reloaded one by one)."""
    events = {}
    halves = Halves(e)
    broadcasts = [('B', r) for r in range(16)] + [('A', r) for r in range(8)]
    tickets = {('Lp', w, r): 16 * w + r for w in (0, 1) for r in range(16)}
    tickets.update({('S',) + b: 32 + n for n, b in enumerate(broadcasts)})
    tickets.update({('C', 0, j): 56 + j for j in range(7)})
    tickets.update({('C', 1, j): 63 + j for j in range(15)})

    def take(lane, job):
        # One generation bit tells a row from the one before it on its half, not from the one
        # two before, so a job is taken only once the row two before its own has been given.
        if job.operand_generation in tickets:
            yield from wait(lambda: halves.next_ticket >= tickets[job.operand_generation] - 1)
        yield from dispatch({lane: job})

    # Y
    jobs_y = {}
    for w in (0, 1):
        for l in range(8):
            for r in range(16):
                jobs_y[(w, l, r)] = e.new_job(kind='Y', count=r, bias_first=True,
                                              bias_source=[VECTOR, EXTERNAL], bias_index=[r, 0],
                                              consume_bias=True, scale_source=[OPERAND, EXTERNAL],
                                              operand_generation=('Lp', w, r), vector_tag=('Y', w),
                                              tag=dict(dest=DEST_LANE, row=r, vtag=('Y', w)))
                if options['y_gather']:
                    jobs_y[(w, l, r)].tag.update(mem=PORT_MATRIX, mem_when=(lambda second, r=r: (r & 3) == 3))
    written_back = {}

    def y_col(w):
        for r in range(16):
            for g in (0, 1):
                lanes_g = [4 * g + k for k in range(4)]
                if w == 1:
                    if options['y_gather']:
                        # the lane's wave-0 chain is over and its last result written
                        yield from wait(lambda: all(emitted(jobs_y[(0, l, 15)], e.now) for l in lanes_g))
                    else:
                        yield from wait(lambda: all(emitted(jobs_y[(0, l, 15)], e.now) and
                                                    written_back.get((0, l, r >> 2), INF) < e.now for l in lanes_g))
                yield from read(PORT_MATRIX, 'vector', lanes={l: [(r, ('Y', w))] for l in lanes_g})
        events[f'Y{w} column load end'] = e.now

    def y_row(w):
        for r in range(16):
            readers = [jobs_y[(w, l, r)] for l in range(8)]
            offset = yield from halves.alloc(readers, 16 * w + r)
            g = ('Lp', w, r)
            for j in readers:
                j.base_i = offset
                j.scale_index = [(offset + r) & 31, 0]
            for word in range(r // 4 + 1):
                yield from wait(lambda: queue_room(e))
                entries_now = [((offset + 4 * word + k) & 31, g) for k in range(4) if 4 * word + k <= r]
                yield from read(PORT_MATRIX, 'queue', entries=entries_now)

    def y_jobs(w, l):
        for r in range(16):
            yield from take(l, jobs_y[(w, l, r)])
            if e.config.contexts == 1:
                yield None

    def y_write_back(w):
        for word in range(4):
            for l in range(8):
                rows = [jobs_y[(w, l, r)] for r in range(4 * word, 4 * word + 4)]
                yield from wait(lambda: all(emitted(j, e.now) for j in rows))
                if not options['y_gather']:
                    yield from write(PORT_MATRIX)
                written_back[(w, l, word)] = e.now
        events[f'Y{w} write-back end'] = e.now

    for w in (0, 1):
        run_streams(e, [(y_row(w), f'yrow{w}'), (y_col(w), f'ycol{w}')] + [(y_jobs(w, l), f'yjobs{w}{l}') for l in range(8)]
                    + [(y_write_back(w), f'ywb{w}')])

    def y_end():
        yield from wait(lambda: all(emitted(jobs_y[(1, l, 15)], e.now) for l in range(8)))
        events['Y end'] = e.now
    e.add_stream(y_end(), 'yend')

    # S = R0 - Y Y^T, lower triangle
    jobs_s = {}
    for (p, r) in broadcasts:
        for l in range(8):
            c = 8 + l if p == 'B' else l
            if r <= c:
                jobs_s[(p, r, l)] = e.new_job(kind='S', count=16, operand_generation=('S', p, r), bias_first=True,
                                              vector_tag=('Y', 1) if p == 'B' else ('SA', l),
                                              tag=dict(dest=DEST_GATHER, row=r, mem=PORT_MATRIX,
                                                       mem_when=(lambda second, c=c, r=r: (r & 3) == 3 or r == c)))
    s_reload_done = {}
    copied = {}

    def s_broadcast():
        for n, (p, r) in enumerate(broadcasts):
            readers = [j for (other_pass, other_row, l), j in jobs_s.items() if (other_pass, other_row) == (p, r)]
            offset = yield from halves.alloc(readers, 32 + n)
            g = ('S', p, r)
            for j in readers:
                j.base_i = offset
            if p == 'B' and r >= 8:
                lane = r - 8
                yield from wait(lambda: all(emitted(jobs_y[(1, lane, other_row)], e.now) for other_row in range(16)))
                yield Request('copier', copier=dict(lane=lane, base=offset, entries=list(range(16)), gen=g))
                yield None
                yield from wait(lambda: e.copier is None or e.copier['gen'] != g)
                copied[lane] = e.now
            else:
                for word in range(4):
                    yield from wait(lambda: queue_room(e))
                    yield from read(PORT_MATRIX, 'queue', entries=[((offset + 4 * word + k) & 31, g) for k in range(4)])
        events['S broadcast end'] = e.now

    def s_bias():
        for (p, r) in broadcasts:
            lanes_p = [l for l in range(8) if (p, r, l) in jobs_s]
            for g in sorted(set(l >> 2 for l in lanes_p)):
                js = [(jobs_s[(p, r, l)], 0) for l in lanes_p if (l >> 2) == g]
                yield from read(PORT_MATRIX, 'ext', jobs=js)

    def s_jobs(l):
        for (p, r) in broadcasts:
            if (p, r, l) not in jobs_s:
                continue
            if p == 'A':
                yield from wait(lambda: s_reload_done.get(l, INF) < e.now)
            yield from take(l, jobs_s[(p, r, l)])
            if e.config.contexts == 1:
                yield None

    def s_reload(l):
        mine = [jobs_s[('B', r, l)] for r in range(9 + l)]
        cond_own = lambda: (all(done(j, e.now) for j in mine) and copied.get(l, INF) < e.now
                            and written_back.get((1, l, 3), INF) < e.now and emitted(jobs_y[(1, l, 15)], e.now, 0, 4))
        if options['early_reload']:
            yield from wait(cond_own)
        else:
            yield from wait(lambda: all(done(jobs_s[('B', 15, ll)], e.now) for ll in range(8) if ('B', 15, ll) in jobs_s)
                            and cond_own())
        for word in range(4):
            yield from read(PORT_MATRIX, 'vector', lanes={l: [(4 * word + k, ('SA', l)) for k in range(4)]})
        s_reload_done[l] = e.now + 3

    run_streams(e, [(s_broadcast(), 'sbcast'), (s_bias(), 'sbias')] + [(s_jobs(l), f'sjobs{l}') for l in range(8)]
                + [(s_reload(l), f'sreload{l}') for l in range(8)])

    def s_end():
        yield from wait(lambda: all(emitted(j, e.now) for j in jobs_s.values()))
        events['S end'] = e.now
    e.add_stream(s_end(), 'send')

    # Cholesky, two panels
    ch = {}
    diag = {}
    pivot_time = {}
    for panel in (0, 1):
        for l in range(8):
            i = 8 * panel + l
            for j in range(i):
                job = e.new_job(kind='C', count=j, bias_source=[VECTOR, EXTERNAL], bias_index=[j, 0], consume_bias=True,
                               bias_first=True,
                               scale_source=[OPERAND, EXTERNAL], operand_generation=('C', panel, j), vector_tag=None,
                               tag=dict(dest=DEST_LANE, row=j, vtag=('L', panel)))
                if i == j + 1:
                    # the pivot pair as two single-accumulator jobs: A makes L[i][j] (a pivot-loop
                    # slot), B sums the squares of row i, its last square waiting for A's result
                    key = ('C', 0 if i < 8 else 1, i)
                    job.tag['pivot_slot'] = True
                    if i <= 6 or 8 <= i <= 14:
                        job.tag['operand_also'] = (key, i - 1)
                    diag[i] = e.new_job(kind='D', count=i, square_i=True, vector_tag=('L', panel),
                                        bias_first=True,
                                        bias_source=[EXTERNAL, EXTERNAL],
                                        tag=dict(dest=DEST_PIVOT, row=i, prow=i, slot_key=key,
                                                 on_pivot=(lambda t, i=i: pivot_time.__setitem__(i, t))))
                ch[(i, j)] = job
    for i in range(1, 16 if e.config.contexts > 1 else 1):
        # Job A takes r[i-1] only when its own last product has left the multiplier and job B
        # has at most three earlier squares still to issue, so that the loop from that read is
        # the pivot loop alone.
        ch[(i, i - 1)].capture_hold = (lambda now, a=ch[(i, i - 1)], b=diag[i], i=i:
                                       (i == 1 or b.dispatched < now and i - 1 - b.terms_done <= options['pair_squares_left'])
                                       and now - a.done_products >= options['pair_product_clear'])
    p0 = e.new_job(kind='P0', count=0, tag=dict(dest=DEST_PIVOT, row=0, prow=0, slot_key=('C', 0, 0),
                                                 on_pivot=lambda t: pivot_time.__setitem__(0, t)))
    loaded = {}
    rows_written = {}

    def col_complete(i, now):
        if i == 0:
            return pivot_time.get(0, INF) + 1 <= now
        return all(emitted(ch[(i, j)], now) for j in range(i)) and pivot_time.get(i, INF) + 1 <= now

    def column_complete(j, rows, now):
        return all(emitted(ch[(i, j)], now) for i in rows if i > j)

    def c_load(panel, l):
        i = 8 * panel + l
        if panel == 0:
            yield from wait(lambda: all(emitted(jobs_s[('A', r, l)], e.now, 0, 4) for r in range(i + 1)))
            if not options['early_reload']:
                yield from wait(lambda: all(emitted(j, e.now, 0, 4) for j in jobs_s.values()))
        else:
            yield from wait(lambda: all(rows_written.get(k, INF) < e.now for k in range(l + 1)))
            if not options['early_reload']:
                yield from wait(lambda: all(rows_written.get(k, INF) < e.now for k in range(8)))
        for word in range(i // 4 + 1):
            entries_now = [(4 * word + k, ('C', panel)) for k in range(4) if 4 * word + k <= i]
            yield from read(PORT_MATRIX, 'vector', lanes={l: entries_now})
            if word == i // 4:
                (p0 if i == 0 else diag[i]).external_ready[0] = e.now + 4
        loaded[i] = e.now + 3

    def c_broadcast(panel):
        cols = range(0, 7) if panel == 0 else range(0, 15)
        for j in cols:
            key = ('C', panel, j)
            readers = [ch[(i, j)] for i in range(8 * panel, 8 * panel + 8) if i > j]
            offset = yield from halves.alloc(readers, (56 + j) if panel == 0 else (63 + j))
            for job in readers:
                job.base_i = offset
                job.scale_index = [(offset + j) & 31, 0]
            if panel == 1 and j < 8:
                yield from wait(lambda: rows_written.get(j, INF) < e.now)
                for word in range(j // 4 + 1):
                    yield from wait(lambda: queue_room(e))
                    entries_now = [((offset + 4 * word + k) & 31, key) for k in range(4) if 4 * word + k <= j]
                    yield from read(PORT_MATRIX, 'queue', entries=entries_now)
            else:
                e.row_slot[key] = (offset, key)
                lane = j - 8 * panel
                early = pivot_time.get(j, INF) <= e.now
                a_job = ch.get((j, j - 1))
                a_early = j == 0 or a_job.emitted[0] + 2 <= e.now
                entries_now = list(range(j - 1)) + ([j - 1] if (j > 0 and a_early) else []) + ([j] if early else [])
                if entries_now:
                    yield Request('copier', copier=dict(lane=lane, base=offset, entries=entries_now, gen=key,
                                                        need_tag=('L', panel), pivot_entry=j))
                    yield None
                    yield from wait(lambda: e.copier is None or e.copier['gen'] != key)
        events[f'C{panel} broadcast end'] = e.now

    def c_jobs(panel, l):
        i = 8 * panel + l
        yield from wait(lambda: loaded.get(i, INF) <= e.now)
        if i == 0:
            yield from dispatch({0: p0})
            return
        for j in range(i):
            yield from take(l, ch[(i, j)])
            if e.config.contexts == 1:
                yield None
            if j == i - 1:
                yield from dispatch({l: diag[i]})

    def c_write_back(panel):
        rows = list(range(8)) if panel == 0 else list(range(16))
        for i in rows:
            if panel == 0:
                yield from wait(lambda: col_complete(i, e.now) and column_complete(i, range(8), e.now))
                words = range(2)
            elif i < 8:
                yield from wait(lambda: column_complete(i, range(8, 16), e.now))
                words = range(2, 4)
            else:
                yield from wait(lambda: col_complete(i, e.now) and column_complete(i, range(8, 16), e.now))
                words = range(4)
            for word in words:
                yield from write(PORT_MATRIX)
            rows_written[i] = e.now
        events[f'C{panel} write-back end'] = e.now

    for panel in (0, 1):
        run_streams(e, [(c_broadcast(panel), f'cb{panel}'), (c_write_back(panel), f'cwb{panel}')]
                    + [(c_load(panel, l), f'cl{panel}{l}') for l in range(8)]
                    + [(c_jobs(panel, l), f'cj{panel}{l}') for l in range(8)])

    def c_end():
        yield from wait(lambda: rows_written.get(15, INF) < e.now)
        events['C end'] = e.now
    e.add_stream(c_end(), 'cend')
    events['pivot state'] = (ch, diag, pivot_time)

    # The halves alternate in ticket order, so a job knows its half when it is dispatched, and
    # a half's generation bit toggles each time it is given to a row.
    for job in list(jobs_y.values()) + list(jobs_s.values()) + list(ch.values()):
        offset = 16 * (tickets[job.operand_generation] & 1)
        job.base_i = offset
        if job.scale_source[0] == OPERAND:
            job.scale_index = [(offset + job.operand_generation[-1]) & 31, 0]
    e.generation_bit = {label: (n >> 1) & 1 for label, n in tickets.items()}
    return events


def pivot_loops(events):
    """Each pivot loop as the engine's assertion measures it, from the cycle in which job A of row
    j + 1 reads r[j] to the first cycle in which r[j + 1] can be read, and the pivots' spacing."""
    ch, diag, pivot_time = events['pivot state']
    loops, spacing = {}, {}
    for i in range(1, 16):
        loops[i - 1] = pivot_time[i] + 1 - ch[(i, i - 1)].reads_done
        spacing[i - 1] = pivot_time[i] - pivot_time[i - 1]
    return loops, spacing


# solve
def word_free(job, w, now):
    """The job no longer needs vector word w (all its terms in that word issued)."""
    if job.dispatched == INF:
        return False
    if job.reads_done < now:
        return True
    caps = [job.scale_index[p] & 15 for p in range(2) if job.scale_source[p] == VECTOR] + \
           [job.bias_index[p] & 15 for p in range(2) if job.bias_source[p] == VECTOR]
    if any((c >> 2) == w for c in caps) and not job.captures_done < now:
        return False
    n = job.terms_done
    if job.down:
        lo = job.first - job.count + 1
        words = set(k >> 2 for k in range(lo, job.first + 1))
        if w not in words:
            return True
        return n >= (job.first + 1) - 4 * w
    words = set(k >> 2 for k in range(job.first, job.first + job.count))
    if w not in words:
        return True
    return n >= 4 * w + 4 - job.first


def solve(e, options):
    """The solve of set p over the three-set window.
    options: trail (a step starts on lanes as they free up, dense steps follow the vector that
    the previous step writes into the operand file), bias_from_operands (the backward solves
    after a forward solve take their right-hand side from the operand file)."""
    events = {}
    lane_jobs = {l: [] for l in range(8)}        # jobs of each lane in program order
    steps = []                             # (name, jobs)
    V, M = PORT_VECTOR, PORT_MATRIX

    def make_job(**fields):
        j = e.new_job(**fields)
        j.info = {}
        return j

    def dense(name, form, gen, bias_after, dest=True, rows_order=None, down=False):
        """16 outputs, two per lane; form 'row' (lane holds a matrix row, loaded by words)
        or 'column' (lane holds a matrix column, loaded by column reads shared by 4 lanes)."""
        jobs = []
        order = rows_order or list(range(16))
        for n, out in enumerate(order):
            lane = n % 8
            j = make_job(kind=name, count=16, dual=True, first=15 if down else 0, down=down, operand_generation=gen,
                   vector_tag=(name, out), tag=dict(dest=DEST_MEMORY, row=out, mem=V if dest else None))
            j.info.update(step=name, form=form, out=out, bias_after=bias_after, wave=n // 8)
            lane_jobs[lane].append(j)
            jobs.append(j)
        steps.append((name, jobs))
        return jobs

    def triangular(name, forward, gen, bias=None, bias_generation=None, addend=None, mem=True, hold_gen=None):
        jobs = []
        rows = list(range(16)) if forward else list(range(15, -1, -1))
        for n, row in enumerate(rows):
            lane = row % 8
            j = make_job(kind=name, dual=True, capture_first=True, scale_source=[VECTOR, VECTOR], scale_index=[row, row],
                   count=row if forward else 15 - row, first=0 if forward else 15, down=not forward,
                   operand_generation=gen, vector_tag=(name, row), addend=addend is not None,
                   tag=dict(dest=DEST_TRIANGLE, row=row, base=(0, 16), gen=gen, mem=V if mem else None))
            if bias_generation is not None:
                j.bias_source = [OPERAND, OPERAND]
                j.bias_index = [row, 16 + row]
                j.bias_generation = bias_generation
            j.info.update(step=name, form='triangular', row=row, forward=forward, bias_after=bias, addend_after=addend)
            lane_jobs[lane].append(j)
            jobs.append(j)
        steps.append((name, jobs))
        if hold_gen is not None:
            readers = hold_gen
            first = jobs[0]
            first.hold = lambda now, readers=readers: all(r.reads_done < now for r in readers())
        return jobs

    def load(name, gen, after_readers):
        steps.append((name, []))
        return dict(name=name, gen=gen, after=after_readers)

    # the program (steady state, history >= 2)
    if options.get('hoist_d1'):
        # t = rnd(-Y[p] y[p-1], 14) was made after the previous solve (precompute());
        # b = sat16(z + t) is formed on the way into T2's bias register: two reads a row
        L0 = None
        D1 = []
        T2 = triangular('T2', True, 'y', bias=None)
        for j in T2:
            j.info['two_reads'] = True
    else:
        L0 = load('L0', 'y1', lambda: [])
        D1 = dense('D1', 'row', 'y1', None)                                 # b = z[p] - Y[p] y[p-1]
        T2 = triangular('T2', True, 'y', bias=D1, hold_gen=lambda: D1)             # y[p]
    if options['bias_from_operands']:
        T3 = triangular('T3', False, 'x3', bias_generation='y', mem=False)                # x[p], rhs y[p] in place
    else:
        T3 = triangular('T3', False, 'x3', bias=T2, mem=False)
    # Lane l makes outputs l + 8 and l of D4 and D6, which are the biases of its own rows of T5 and T8.
    D4 = dense('D4', 'column', 'x3', T2, rows_order=list(range(8, 16)) + list(range(8)), down=True)
    T5 = triangular('T5', False, 'x5', bias=D4, mem=False, hold_gen=lambda: D4)     # x[p-1]
    D6 = dense('D6', 'column', 'x5', None, rows_order=list(range(8, 16)) + list(range(8)), down=True)
    D7 = dense('D7', 'row', 'x5', None, down=True)                           # r1
    T8 = triangular('T8', False, 'x8', bias=D6, hold_gen=lambda: D6 + D7)           # x[p-2]
    D9 = dense('D9', 'row', 'x8', D7, down=True)                             # r2
    L10 = load('L10', 'xh', lambda: D9)
    D11 = dense('D11', 'column', 'xh', D9)                                   # r
    T12 = triangular('T12', True, 'u', bias=D11, hold_gen=lambda: D11)              # u
    if options['bias_from_operands']:
        T13 = triangular('T13', False, 'd', bias_generation='u', addend=T8)               # xhat[p-2]
    else:
        T13 = triangular('T13', False, 'd', bias=T12, addend=T8)
    all_jobs = [j for _, js in steps for j in js]
    prev_on_lane = {}
    for l in range(8):
        for k, j in enumerate(lane_jobs[l]):
            prev_on_lane[j.id] = lane_jobs[l][:k]

    # Without trailing, a step waits until the one before is complete, as in the release.
    step_of = {j.id: n for n, (_, js) in enumerate(steps) for j in js}
    step_jobs = [js for _, js in steps]

    def step_complete(n, now):
        js = step_jobs[n]
        return all(emitted(j, now, 1 if j.dual else 0) for j in js)

    def may_start(j, now):
        if options['trail']:
            return True
        n = step_of[j.id]
        return all(step_complete(m, now) for m in range(n) if step_jobs[m])

    # loads into the operand file (L0, L10)
    def operand_load(L, prev_step_jobs):
        yield from wait(lambda: all(r.reads_done < e.now for r in L['after']()))
        if not options['trail']:
            yield from wait(lambda: all(emitted(j, e.now, 1) for j in prev_step_jobs()))
        events[L['name'] + ' start'] = e.now
        for r in range(16):
            yield from wait(lambda: queue_room(e, 2))
            yield from read(V, 'queue', entries=[(r, L['gen']), (16 + r, L['gen'])])
        events[L['name'] + ' end'] = e.now

    # lanes: dispatch in program order
    def lane_stream(l):
        for j in lane_jobs[l]:
            yield from wait(lambda: may_start(j, e.now))
            yield from dispatch({l: j})

    # vector loads of row-form and triangular jobs, per lane
    def lane_loads(l):
        for j in lane_jobs[l]:
            f = j.info['form']
            if f == 'column':
                continue
            yield from wait(lambda: may_start(j, e.now))
            if f == 'row':
                words = list(range(4)) if not j.down else list(range(3, -1, -1))
            else:
                row = j.info['row']
                words = list(range(0, row // 4 + 1)) if j.info['forward'] else list(range(3, row // 4 - 1, -1))
            for w in words:
                earlier = prev_on_lane[j.id]
                yield from wait(lambda: all(word_free(p, w, e.now) for p in earlier))
                yield from read(M, 'vector', lanes={l: [(4 * w + k, j.vector_tag) for k in range(4)]})
                if j.kind == 'D9':
                    events['D9 last read'] = e.now

    # column loads of the column-form dense steps: one read gives four lanes an entry
    def column_loads(js):
        for wave in (0, 1):
            wave_jobs = js[8 * wave: 8 * wave + 8]
            order = list(range(15, -1, -1)) if wave_jobs[0].down else list(range(16))
            for k in order:
                for g in (0, 1):
                    group_jobs = wave_jobs[4 * g: 4 * g + 4]
                    yield from wait(lambda: all(may_start(j, e.now) for j in group_jobs))
                    yield from wait(lambda: all(word_free(p, k >> 2, e.now) for j in group_jobs for p in prev_on_lane[j.id]))
                    yield from read(M, 'vector', lanes={j.lane if j.lane is not None else seq_lane(j): [(k, j.vector_tag)]
                                                        for j in group_jobs})
                    if js[0].kind == 'D11':
                        events['D11 last read'] = e.now

    def seq_lane(j):
        for l in range(8):
            if j in lane_jobs[l]:
                return l

    # biases (and addends) from the vector memory, per step in job order
    # A value that a job reads from u_vector was written by an earlier job of its own lane, and
    # the read waits until every earlier job of the lane has written its result there.
    def lane_written(j, now):
        return all(emitted(p, now, 1, 3) for p in prev_on_lane[j.id] if p.tag.get('mem') is not None)

    def same_lane(j, producers):
        if any(p not in prev_on_lane[j.id] for p in producers):
            e.order_faults += 1

    def biases(js):
        for j in js:
            if j.bias_source[0] != EXTERNAL:
                if j.addend:
                    yield from wait(lambda: j.dispatched < e.now)
                    same_lane(j, [p for p in j.info['addend_after'] if p.tag['row'] == j.info['row']])
                    yield from wait(lambda: lane_written(j, e.now))
                    yield from read(V, 'ext', jobs=[(j, 'addend')])
                continue
            src = j.info.get('bias_after')
            yield from wait(lambda: j.dispatched < e.now)
            if src is not None:
                key = j.info.get('out', j.info.get('row'))
                same_lane(j, [p for p in src if p.tag['row'] == key])
                yield from wait(lambda: lane_written(j, e.now))
            if j.info.get('two_reads'):
                yield from read(V, None)
                yield from read(V, 'ext', jobs=[(j, 0), (j, 1)])
            elif j.addend:
                same_lane(j, [p for p in j.info['addend_after'] if p.tag['row'] == j.info['row']])
                yield from wait(lambda: lane_written(j, e.now))
                yield from read(V, None)
                yield from read(V, 'ext', jobs=[(j, 0), (j, 1), (j, 'addend')])
            else:
                yield from read(V, 'ext', jobs=[(j, 0), (j, 1)])

    streams = []
    if L0 is not None:
        streams.append((operand_load(L0, lambda: []), 'L0'))
    streams.append((operand_load(L10, lambda: D9), 'L10'))
    for name, js in steps:
        if js:
            streams.append((biases(js), 'bias ' + name))
    for name, js in steps:
        if js and js[0].info['form'] == 'column':
            streams.append((column_loads(js), 'cols ' + name))
    for l in range(8):
        streams.append((lane_loads(l), f'loads{l}'))
    for l in range(8):
        streams.append((lane_stream(l), f'lane{l}'))
    run_streams(e, streams)
    if options.get('round_robin', True):
        e.rotate_prefix = 'loads'

    def marks():
        for name, js in steps:
            if not js:
                continue
            yield from wait(lambda: all(emitted(j, e.now, 1) for j in js))
            events[name + ' end'] = e.now
    e.add_stream(marks(), 'marks')
    return events


def precompute(e, options):
    """After the solve of set p-1, while the estimator builds set p+1: load y[p-1] and form
    t[p] = rnd(-Y[p] y[p-1], 14) (24-bit, exact), written to the free y slot of set p+1."""
    events = {}
    options = dict(options)
    # load of y[p-1] and the 16 rows of D1
    lane_jobs = {l: [] for l in range(8)}
    jobs = []
    for n in range(16):
        lane = n % 8
        j = e.new_job(kind='D1p', count=16, dual=True, operand_generation='y1', vector_tag=('D1p', n),
                      tag=dict(dest=DEST_MEMORY, row=n, mem=PORT_VECTOR))
        j.info = dict(step='D1p', form='row', out=n)
        lane_jobs[lane].append(j)
        jobs.append(j)

    def lane_stream(l):
        for j in lane_jobs[l]:
            yield from dispatch({l: j})

    def lane_loads(l):
        for k, j in enumerate(lane_jobs[l]):
            for w in range(4):
                earlier = lane_jobs[l][:k]
                yield from wait(lambda: all(word_free(p, w, e.now) for p in earlier))
                yield from read(PORT_MATRIX, 'vector', lanes={l: [(4 * w + q, j.vector_tag) for q in range(4)]})

    def load():
        for r in range(16):
            yield from wait(lambda: queue_room(e, 2))
            yield from read(PORT_VECTOR, 'queue', entries=[(r, 'y1'), (16 + r, 'y1')])

    def biases():
        # no right-hand side: the bias is zero (no read)
        for j in jobs:
            yield from wait(lambda: j.dispatched < e.now)
            j.external_ready = [e.now, e.now]
            yield None

    run_streams(e, [(load(), 'L0p'), (biases(), 'bias')] + [(lane_loads(l), f'loads{l}') for l in range(8)]
                + [(lane_stream(l), f'lane{l}') for l in range(8)])
    e.rotate_prefix = 'loads'

    def marks():
        yield from wait(lambda: all(emitted(j, e.now, 1) for j in jobs))
        events['D1p end'] = e.now
    e.add_stream(marks(), 'marks')
    return events


# Release calibration

MEASURED_FACTOR = dict(Y=641, S=603, Cholesky=699)
MEASURED_SOLVE_STEPS = [39, 117, 134, 134, 117, 134, 117, 117, 134, 117, 37, 117, 134, 139]
SOLVE_STEP_NAMES = ['load y[p-1]', 'b = z[p] - Y[p] y[p-1]', 'forward y[p]', 'backward x[p]',
                    'g = y[p-1] - Y[p]^T x[p]', 'backward x[p-1]', 'h = y[p-2] - Y[p-1]^T x[p-1]',
                    'residual, C[p-1] x[p-1]', 'backward x[p-2]', 'residual, R0[p-2] x[p-2]',
                    'load xhat[p-3]', 'residual, C[p-2]^T xhat[p-3]', 'correction, forward',
                    'correction, backward and final estimate']


def release_counts():
    engine = ReleaseEngine()
    for _ in range(3):
        issues = engine.issues
        factor = engine.run_phase('factor')
        factor_issues = engine.issues - issues
        factor_counts = dict(engine.counts)
        solve_cycles = engine.run_phase('solve')
        solve_issues = engine.issues - issues - factor_issues
        solve_counts = dict(engine.counts)
    parts = collections.Counter()
    for (solving, part, state), n in factor_counts.items():
        parts[part] += n
    by_index = collections.Counter()
    for (solving, index, state), n in solve_counts.items():
        by_index[index] += n
    # The step index advances as a step is launched, so count k holds program step k - 1.
    steps = [by_index[k + 1] for k in range(14)]
    steps[0] += by_index[0]
    use = (100.0 * factor_issues / 8 / factor, 100.0 * solve_issues / 8 / solve_cycles)
    return factor, [parts[k] for k in range(3)], solve_cycles, steps, use


def release_step_check():
    """Release-style steps written as streams must give the release's step counts."""
    def triangular_release(e, forward, destination=True, addend=False, generation='x'):
        rows = list(range(16)) if forward else list(range(15, -1, -1))
        for n, row in enumerate(rows):
            lane = n % 8
            yield from wait(lambda: e.lanes[lane].job_ready())
            tag = dict(dest=DEST_TRIANGLE, row=row, base=(0, 16), gen=generation,
                       mem=PORT_VECTOR if destination else None)
            job = e.new_job(dual=True, capture_first=True, scale_source=[VECTOR, VECTOR], scale_index=[row, row],
                            addend=addend, count=row if forward else 15 - row, first=0 if forward else 15,
                            down=not forward, clear=True, tag=tag, operand_generation=generation)
            yield from dispatch({lane: job})
            yield None
            if addend:
                yield from read(PORT_VECTOR, None)
                yield from read(PORT_VECTOR, 'ext', jobs=[(job, 0), (job, 1), (job, 'addend')])
            else:
                yield from read(PORT_VECTOR, 'ext', jobs=[(job, 0), (job, 1)])
            words = range(0, row // 4 + 1) if forward else range(row // 4, 4)
            for w in words:
                yield from read(PORT_MATRIX, 'vector', lanes={lane: [(4 * w + k, None) for k in range(4)]})

    def dense_release(e, row_form, generation='x'):
        for base in (0, 8):
            yield from wait(lambda: all(lane.idle() for lane in e.lanes))
            for lane in e.lanes:
                lane.vector_valid = [INF] * 16
            yield None
            jobs = {}
            for i in range(8):
                jobs[i] = e.new_job(dual=True, count=16, tag=dict(dest=DEST_MEMORY, row=base + i, mem=PORT_VECTOR),
                                    operand_generation=generation)
            yield from dispatch(jobs)
            yield None
            if row_form:
                for w in range(4):
                    for i in range(8):
                        yield from read(PORT_MATRIX, 'vector', lanes={i: [(4 * w + k, None) for k in range(4)]})
            else:
                for r in range(16):
                    for g in range(2):
                        yield from read(PORT_MATRIX, 'vector', lanes={4 * g + k: [(r, None)] for k in range(4)})
            for i in range(8):
                yield from read(PORT_VECTOR, 'ext', jobs=[(jobs[i], 0), (jobs[i], 1)])

    def load_release(e, generation='x'):
        for r in range(16):
            yield from wait(lambda: queue_room(e))
            yield from read(PORT_VECTOR, 'queue', entries=[(r, generation), (16 + r, generation)])

    def run_one(make, filled):
        e = StreamEngine(Config())
        e.now = 100
        if filled:
            e.operand_time = [0] * 32
            e.operand_generation = ['x'] * 32
        e.add_stream(make(e))
        # one more cycle for the step change of the release sequencer
        return e.run() + 1

    return dict(forward=run_one(lambda e: triangular_release(e, True), False),
                backward=run_one(lambda e: triangular_release(e, False, destination=False), False),
                dense_row=run_one(lambda e: dense_release(e, True), True),
                dense_column=run_one(lambda e: dense_release(e, False), True),
                load=run_one(lambda e: load_release(e), False))


# New engine

CHOSEN = dict(contexts=2, part_emit=True, ports=2, one_dispatch=True)
FACTOR_OPTIONS = dict(y_gather=True, early_reload=True, pair_squares_left=3, pair_product_clear=3)
SOLVE_OPTIONS = dict(trail=True, bias_from_operands=True, hoist_d1=True)
NEW_STEPS = ['T2', 'T3', 'D4', 'T5', 'D6', 'D7', 'T8', 'D9', 'D11', 'T12', 'T13']
NEW_STEP_NAMES = dict(T2='forward y[p], bias sat16(z + t)', T3='backward x[p]', D4='g = y[p-1] - Y[p]^T x[p]',
                      T5='backward x[p-1]', D6='h = y[p-2] - Y[p-1]^T x[p-1]', D7='residual, C[p-1] x[p-1]',
                      T8='backward x[p-2]', D9='residual, R0[p-2] x[p-2]',
                      D11='load xhat[p-3], residual C[p-2]^T xhat[p-3]', T12='correction, forward',
                      T13='correction, backward and final estimate')


# Generation bit of each writing step; every pass starts with all 32 entries invalid at bit 0.
SOLVE_GENERATIONS = dict(y1=0, y1p=0, y=0, x3=1, x5=0, x8=1, xh=0, u=1, d=0)


def new_engine(config_fields=CHOSEN, solve_options=SOLVE_OPTIONS):
    config = Config(**config_fields)
    engine = StreamEngine(config)
    factor_events = factorization(engine, FACTOR_OPTIONS)
    factor = engine.run()
    factor_engine = engine
    engine = StreamEngine(config)
    engine.generation_bit = SOLVE_GENERATIONS
    solve_events = solve(engine, solve_options)
    solve_cycles = engine.run()
    solve_engine = engine
    pre = 0
    if solve_options.get('hoist_d1'):
        engine = StreamEngine(config)
        engine.generation_bit = SOLVE_GENERATIONS
        precompute(engine, {})
        pre = engine.run()
    return dict(factor=factor, solve=solve_cycles, precompute=pre, factor_events=factor_events,
                solve_events=solve_events, factor_engine=factor_engine, solve_engine=solve_engine)


# Despreader passes

DESPREAD_SPAN = 3


def despread_pass_cycles(delays):
    """Select, one code read and one write a user, the code latency, the chips of the union
    of the windows and the two pipeline cycles."""
    spread = (max(delays) - min(delays) + 1) // 2
    return 1 + len(delays) + 3 + 64 + spread + 2 + len(delays)


# Line-rate timeline

RELEASE = dict(factor=1943, solve=1587, early_solve=290, precompute=0, estimate=300,
               correlation_read=None, pass_users=1, rule='release')


def read_case(name):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases', name, 'track.hex')
    words = [int(line, 16) for line in open(path) if line.strip()]
    sets = len(words) // 16
    return [[(words[16 * s + k] >> 64) & 0x7F for k in range(16)] for s in range(sets)]


def timeline(engine, delays, spacing, tracking, never_idle=False, tail=89, wait_margin=None):
    """Set by set from reset, at the window sequencer's rules. The engine takes, at the earliest
    time any of them can start, a solve before a precompute before a factorization.
    engine['rule'] is 'release' (the estimator and the factorization of q after the solve of
    q - 2), 'early_start' (the estimator of q from the last correlation read of the solve of
    q - 2, none for q < 4) or 'in_order' (the factorization of q after the solve of q - 1)."""
    rule = engine['rule']
    sets = len(delays)
    solved_sets = sets - 1
    lead = TRACK_BOUND // spacing + 1
    if wait_margin is None:
        wait_margin = 72 + spacing
    sample_time = {}
    track_start, track_end, estimate_end, despread_end = {}, {}, {}, {}
    factor_end, pre_end, solve_start, solve_end, released = {}, {}, {}, {}, {}

    def accept(n):
        # a sample waits for its set's tracking and for room in the sample memories
        if n not in sample_time:
            t = 0 if never_idle else n * spacing
            if n >= 1024:
                t = max(t, despread_end[(n - 1024) // 128])
            if n // 128 in track_end:
                t = max(t, track_end[n // 128])
            sample_time[n] = t
        return sample_time[n]

    def known(table, q):
        return q < 0 or q in table

    def estimator_free(q):
        if rule == 'early_start':
            return q < 4 or q - 2 in released
        return known(solve_end, q - 2)

    def estimator_start(q):
        if rule == 'early_start':
            return released.get(q - 2, 0) if q >= 4 else 0
        return solve_end.get(q - 2, 0)

    def settle():
        changed = True
        while changed:
            changed = False
            for q in range(sets):
                if q not in track_end and known(despread_end, q - 4) and known(estimate_end, q - 3):
                    allowed = max(despread_end.get(q - 4, 0), estimate_end.get(q - 3, 0))
                    if tracking == 'latest' and q:
                        start = accept(128 * q - lead)
                    elif tracking == 'just_in_time' and q >= 2:
                        start = accept(128 * (q - 1))
                    else:
                        start = 0
                    track_start[q] = start
                    track_end[q] = max(start, allowed) + TRACK_BURST
                    changed = True
                if (q not in estimate_end and q in track_end and known(estimate_end, q - 1)
                        and estimator_free(q)):
                    start = max(track_end[q], estimate_end.get(q - 1, 0), estimator_start(q))
                    estimate_end[q] = start + engine['estimate']
                    changed = True
                if (q not in despread_end and q in track_end and known(despread_end, q - 1)
                        and known(solve_end, q - 2)):
                    start = max(track_end[q], despread_end.get(q - 1, 0), solve_end.get(q - 2, 0))
                    despread_end[q] = despread(q, start)
                    changed = True

    def despread(q, start):
        ready = {k: accept(128 * q + delays[q][k] + 127) for k in range(16)}
        left = set(range(16))
        now = start
        while left:
            available = sorted(k for k in left if ready[k] <= now)
            if not available:
                now = min(ready[k] for k in left)
                continue
            # The oldest last sample goes first, then user order, and a pass takes users of its
            # own set within DESPREAD_SPAN samples above the first one's delay.
            if engine['pass_users'] > 1:
                available.sort(key=lambda k: (delays[q][k], k))
            first = available[0]
            near = [k for k in available[1:] if 0 <= delays[q][k] - delays[q][first] <= DESPREAD_SPAN]
            group = [first] + near[:engine['pass_users'] - 1]
            now += despread_pass_cycles([delays[q][k] for k in group])
            left -= set(group)
        return now

    engine_free = 0
    next_factor = next_solve = 0
    next_pre = 1
    while next_solve < solved_sets:
        settle()
        candidates = []
        q = next_solve
        if q < next_factor and q in despread_end and (q == 0 or not engine['precompute'] or q in pre_end):
            candidates.append((max(engine_free, factor_end[q], despread_end[q]), 0, 'solve', q))
        p = next_pre
        if engine['precompute'] and p < next_factor and p - 1 in solve_end and p not in pre_end:
            candidates.append((max(engine_free, solve_end[p - 1], factor_end[p]), 1, 'precompute', p))
        f = next_factor
        before = f - 1 if rule == 'in_order' else f - 2
        if f < sets and f in estimate_end and known(solve_end, before):
            candidates.append((max(engine_free, estimate_end[f], solve_end.get(before, 0)), 2, 'factor', f))
        if not candidates:
            raise RuntimeError('timeline stalled at set %d' % q)
        first = min(c[0] for c in candidates)
        start, _, kind, q = min(c for c in candidates if c[0] <= first)
        if kind == 'solve':
            # the solves of sets 0 and 1 stop after the forward solve and read no correlation
            duration = engine['solve'] if q >= 2 else engine['early_solve']
            solve_start[q] = start
            solve_end[q] = start + duration
            if q >= 2 and engine['correlation_read'] is not None:
                released[q] = start + engine['correlation_read']
            engine_free = solve_end[q]
            next_solve += 1
        elif kind == 'precompute':
            pre_end[q] = start + engine['precompute']
            engine_free = pre_end[q]
            next_pre += 1
        else:
            factor_end[q] = start + engine['factor']
            engine_free = factor_end[q]
            next_factor += 1

    worst = 0
    for s in range(solved_sets - 2):
        for k in range(16):
            worst = max(worst, solve_end[s + 2] + tail - accept(128 * s + delays[s][k] + 127))
    gaps = []
    for s in range(solved_sets - 2):
        largest = max(delays[s + 2])
        if delays[s + 2].count(largest) == 1:
            gaps.append(solve_end[s + 2] - accept(128 * (s + 2) + largest + 127))
    reference = min(gaps) if gaps else 0
    ends = [solve_end[q] for q in range(4, solved_sets)]
    # how long the block held a set's tracking past the source's offer, and the latest finish of
    # a set's tracking against the time at which its first sample is due
    held = max(track_end[q] - TRACK_BURST - track_start[q] for q in track_end)
    late = max(track_end[q] - (0 if never_idle else 128 * q * spacing) for q in track_end if q)
    sample_waits = sum(1 for n, t in sample_time.items() if not never_idle and t > n * spacing)
    return dict(latency=worst, waits=sum(1 for g in gaps if g > reference + wait_margin), timed=len(gaps),
                longest=max(g - reference for g in gaps) if gaps else 0,
                per_set=(ends[-1] - ends[0]) / (len(ends) - 1),
                engine_waits=[solve_start[q] - despread_end[q] for q in range(solved_sets)],
                held=held, late=late, sample_waits=sample_waits,
                solve_start=solve_start, solve_end=solve_end, factor_end=factor_end, despread_end=despread_end,
                estimate_end=estimate_end, pre_end=pre_end)


# A set's 16 tracking transfers take 48 cycles, and the interface lets the block hold them for up to
# 400, so the testbench's latest phase offers user 0 the first whole number of samples over 400
# cycles ahead of the set's first sample.
TRACK_BURST = 48
TRACK_BOUND = 400


def bias_split_check(trials=2000, ties=500):
    """The model's b = sat16(rnd(z 2^14 - Y y, 14)) against sat16(z + t), t = rnd(-Y y, 14) held in
    24 bits, on random rows and on rows whose sum is a rounding tie (s = 2^13 mod 2^14)."""
    generator = random.Random(5)

    def value():
        return generator.choice([-32768, 32767, 0, generator.randint(-32768, 32767), generator.randint(-64, 64)])

    def tie_row(vector):
        # Entry 0 of the vector is 2^13 and the others multiples of 2^14, so an odd entry 0 of
        # the row makes the sum a tie, positive or negative as the other products fall.
        vector[0] = generator.choice([8192, -8192])
        for k in range(1, 16):
            vector[k] = generator.choice([0, 16384, -16384, -32768])
        row = [value() for _ in range(16)]
        row[0] = generator.choice([1, -1, 3, -32767, 32767, 2 * generator.randint(-16383, 16383) + 1])
        return row

    compared = failures = tied = 0
    for trial in range(trials + ties):
        z = [value() for _ in range(16)]
        vector = [value() for _ in range(16)]
        if trial < trials:
            rows = [[value() for _ in range(16)] for _ in range(16)]
        else:
            rows = [tie_row(vector) for _ in range(16)]
        saturate = mud_model.Saturator()
        reference = mud_model.dense_step(z, rows, vector, saturate)
        split_saturate = mud_model.Saturator()
        for i in range(16):
            total = sum(a * b for a, b in zip(rows[i], vector))
            tied += total % (1 << 14) == 1 << 13
            t = mud_model.rnd(-total, 14)
            held = max(-(1 << 23), min((1 << 23) - 1, t))
            compared += 1
            failures += held != t or split_saturate(z[i] + held) != reference[i]
        failures += split_saturate.clipped != saturate.clipped
    return compared, tied, failures


def margin(value, limit):
    return '%d against %d, margin %d (%.1f%%)' % (value, limit, limit - value, 100.0 * (limit - value) / limit)


# Sets of 16 delays for the search of the worst latency and of the longest wait
PATTERNS = dict(one_early=[127] * 15 + [0], all_last=[127] * 16, staggered=[127] * 13 + [123, 124, 0],
                one_before=[127] * 14 + [126, 0], one_last=[127] + [0] * 15, all_first=[0] * 16)


def worst_case(engine, spacing):
    """Every sequence of period four over PATTERNS and the workload's first set, from reset."""
    types = dict(PATTERNS, workload=read_case('workload')[0])
    latency = longest = (0, ())
    for sequence in itertools.product(sorted(types), repeat=4):
        result = timeline(engine, [types[sequence[s % 4]] for s in range(16)], spacing, 'latest')
        latency = max(latency, (result['latency'], sequence))
        longest = max(longest, (max(result['engine_waits'][4:]), sequence))
    return latency, longest


def main():
    print('Release engine, model against run 026')
    factor, parts, solve_cycles, steps, use = release_counts()
    rows = list(zip(['Y', 'S', 'Cholesky'], parts, MEASURED_FACTOR.values()))
    rows += [('factorization', factor, 1943)]
    rows += [('solve step %d, %s' % (k, SOLVE_STEP_NAMES[k]), steps[k], MEASURED_SOLVE_STEPS[k]) for k in range(14)]
    rows += [('solve', solve_cycles, 1587), ('engine per set', factor + solve_cycles, 3530)]
    mismatches = 0
    for name, modelled, measured in rows:
        mismatches += modelled != measured
        print('  %-52s %5d  measured %5d%s' % (name, modelled, measured, '' if modelled == measured else '  DIFFERS'))
    print('  lanes issue in %.1f%% of lane cycles (factorization), %.1f%% (solve)' % use)
    print('Release-style steps on the new engine\'s stream sequencer (release 134, 134, 117, 117, 37)')
    check = release_step_check()
    print('  ' + ', '.join('%s %d' % item for item in check.items()))

    print('New engine')
    chosen = new_engine()
    events = chosen['factor_events']
    y_end, s_end, factor = events['Y end'], events['S end'], chosen['factor']
    print('  factorization %d: Y ends at %d, S %d later, Cholesky %d after S' % (factor, y_end, s_end - y_end, factor - s_end))
    loops, spacing = pivot_loops(events)
    print('  pivot loops, read of r[j] to r[j+1] readable: %s, longest %d'
          % (' '.join(str(loops[j]) for j in range(15)), max(loops.values())))
    print('  pivot spacing: %s' % ' '.join(str(spacing[j]) for j in range(15)))
    solve_events = chosen['solve_events']
    previous = 0
    print('  solve %d, cycles each step adds after the end of the one before:' % chosen['solve'])
    for step in NEW_STEPS:
        end = solve_events[step + ' end']
        print('    %-4s %-46s %4d  (ends at %d)' % (step, NEW_STEP_NAMES[step], end - previous, end))
        previous = end
    print('    end of the pass, the cycle in which the engine takes its next pass %4d' % (chosen['solve'] - previous))
    print('  precompute of t %d' % chosen['precompute'])
    factor_engine, solve_engine = chosen['factor_engine'], chosen['solve_engine']
    print('  lanes issue in %.1f%% of lane cycles (factorization), %.1f%% (solve)'
          % (100.0 * factor_engine.issues / 8 / factor, 100.0 * solve_engine.issues / 8 / chosen['solve']))
    print('  operand-file writes: %d in the factorization, %d in the solve' % (factor_engine.operand_writes, solve_engine.operand_writes))
    print('  longest run of vector-memory requests in the solve %d cycles; a part I waited for the hold register %d times'
          % (solve_engine.longest_vector_run, solve_engine.hold_waits))
    faults = dict(reload=0, generation=0, order=0)
    for engine in (factor_engine, solve_engine):
        faults['reload'] += engine.reload_faults
        faults['generation'] += engine.generation_faults
        faults['order'] += engine.order_faults
    print('  loads over a pending in-place write %(reload)d, values that one generation bit would pass %(generation)d, '
          'u_vector reads of another lane\'s result %(order)d' % faults)
    failures = sum(faults.values()) + (max(loops.values()) > 14)

    print('Means, added one at a time (factorization, solve, precompute, engine a set)')
    single = dict(one_dispatch=True)
    two = dict(single, contexts=2)
    steps_in_series = dict(trail=False, bias_from_operands=False)
    overlapped = dict(trail=True, bias_from_operands=True)
    means = [
        ('release program order, steps in series, release lane', single, steps_in_series),
        ('+ steps overlapped where their data allow', single, overlapped),
        ('+ two jobs a lane, bias at job start', two, overlapped),
        ('+ per-part emit', dict(two, part_emit=True), overlapped),
        ('+ vector-memory port of its own', dict(two, part_emit=True, ports=2), overlapped),
        ('+ b = sat16(z + t), t made after the previous solve', CHOSEN, SOLVE_OPTIONS),
        ('  chosen, without per-part emit', dict(two, ports=2), SOLVE_OPTIONS),
        ('  chosen, without the vector-memory port', dict(two, part_emit=True), SOLVE_OPTIONS),
        ('  not chosen: result bypass added', dict(CHOSEN, bypass=True), SOLVE_OPTIONS),
    ]
    for name, fields, options in means:
        figures = new_engine(fields, options)
        total = figures['factor'] + figures['solve'] + figures['precompute']
        print('  %-54s %5d %5d %4d %5d' % (name, figures['factor'], figures['solve'], figures['precompute'], total))

    print('Despreader passes (delays equal): %s' % ', '.join(
        '%d users %d' % (n, despread_pass_cycles([127] * n)) for n in (1, 2, 3, 4)))

    solve_cycles, pre = chosen['solve'], chosen['precompute']
    chain = factor + pre + solve_cycles
    print('Budgets')
    print('  engine a set, source never idle, and the chain of solve, factorization and precompute at line rate: '
          + margin(chain, 2432))
    new = dict(factor=factor, solve=solve_cycles, early_solve=solve_events['T2 end'] + 1, precompute=pre,
               estimate=RELEASE['estimate'], correlation_read=max(solve_events['D9 last read'], solve_events['D11 last read']),
               pass_users=3, rule='in_order')
    for spacing in (20, 30):
        (latency, sequence), (longest, waited) = worst_case(new, spacing)
        print('  worst latency at %d cycles a sample over the patterns: %s (%s); longest wait %d (%s)'
              % (spacing, margin(latency, 512 * spacing), ' '.join(sequence), longest, ' '.join(waited)))
    for users in (1, 2):
        (latency, sequence), _ = worst_case(dict(new, pass_users=users), 20)
        print('  same at 20 cycles a sample, %d user%s a pass: %s' % (users, 's' if users > 1 else '', margin(latency, 10240)))

    print('Timeline from reset (latency worst over the run, waits as the testbench counts them)')
    rules = (('release', RELEASE, (30, 20)), ('new', new, (30, 20)),
             ('new, estimator from the last correlation read', dict(new, rule='early_start'), (20,)))
    for label, engine, spacings in rules:
        for spacing in spacings:
            limit = 512 * spacing
            for case, tracking in (('workload', 'just_in_time'), ('solve_wait', 'latest')):
                result = timeline(engine, read_case(case), spacing, tracking)
                print('  %-46s %2d  %-10s latency %5d (limit %5d)  waited %d of %d, longest %d; tracking held %d, '
                      'done %d cycles before its first sample'
                      % (label, spacing, case, result['latency'], limit, result['waits'], result['timed'],
                         result['longest'], result['held'], -result['late']))
            result = timeline(engine, read_case('workload'), spacing, 'never_idle', never_idle=True)
            print('  %-46s %2d  throughput engine cycles a set %.0f' % (label, spacing, result['per_set']))

    print('Solve-wait run at 20 cycles a sample with other despreader passes or the result bypass')
    bypass = new_engine(dict(CHOSEN, bypass=True), SOLVE_OPTIONS)
    bypassed = dict(new, factor=bypass['factor'], solve=bypass['solve'], early_solve=bypass['solve_events']['T2 end'] + 1)
    for label, engine in (('one user a pass', dict(new, pass_users=1)), ('two users a pass', dict(new, pass_users=2)),
                          ('four users a pass', dict(new, pass_users=4)),
                          ('result bypass, two users a pass', dict(bypassed, pass_users=2))):
        result = timeline(engine, read_case('solve_wait'), 20, 'latest')
        print('  %-34s latency %5d  waited %d of %d, longest %d'
              % (label, result['latency'], result['waits'], result['timed'], result['longest']))

    cases, tied, wrong = bias_split_check()
    print('b = sat16(z + t) against the model\'s dense step: %d rows, %d of them ties, %d differ' % (cases, tied, wrong))
    failures += wrong
    if mismatches or failures:
        print('FAILED: %d release counts differ, %d checks of the new engine failed' % (mismatches, failures))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
